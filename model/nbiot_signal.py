#!/usr/bin/env python3
# ============================================================================
# nbiot_signal.py      NB-IoT NPSS and NSSS test signal at 240 ksps
# ============================================================================

import dataclasses
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables  # noqa: E402


# ----------------------------------------------------------------------------
# Numerology
# ----------------------------------------------------------------------------
SAMPLE_RATE      = 240000
SUBFRAME_LENGTH  = 240
FRAME_LENGTH     = 2400
SUBCARRIERS      = 12
SYMBOLS          = 14
FIRST_SYMBOL     = 3
NPSS_SUBFRAME    = 5
NSSS_SUBFRAME    = 9
NPSS_ROOT        = 5
NPSS_COVER       = (1, 1, 1, 1, -1, -1, 1, 1, 1, -1, 1)
HADAMARD_ROWS    = (0, 31, 63, 127)
SAMPLE_MAX       = 2047
SAMPLE_MIN       = -2048


def symbol_timing():
    """Symbol index and offset from its useful start, in 1.92 Msps units."""
    symbols, offsets = [], []
    for n in range(SUBFRAME_LENGTH):
        time = 8 * n
        for symbol in range(SYMBOLS):
            start = gen_tables.useful_start(symbol)
            if start - gen_tables.prefix_length(symbol) <= time < start + 128:
                symbols.append(symbol)
                offsets.append(time - start)
                break
    return np.array(symbols), np.array(offsets)


SYMBOL_OF_SAMPLE, OFFSET_OF_SAMPLE = symbol_timing()
SUBCARRIER_PHASOR = np.exp(
    2j * np.pi * np.outer(OFFSET_OF_SAMPLE, np.arange(SUBCARRIERS) - 6) / 128)


def modulate(grid):
    """240 samples of one subframe from a 14 x 12 resource grid."""
    return np.sum(grid[SYMBOL_OF_SAMPLE] * SUBCARRIER_PHASOR, axis=1)


# ----------------------------------------------------------------------------
# Synchronization signals
# ----------------------------------------------------------------------------
def npss_grid():
    grid = np.zeros((SYMBOLS, SUBCARRIERS), complex)
    sequence = np.exp(-1j * np.pi * NPSS_ROOT * np.arange(11) * np.arange(1, 12) / 11)
    for symbol in range(FIRST_SYMBOL, SYMBOLS):
        grid[symbol, :11] = NPSS_COVER[symbol - FIRST_SYMBOL] * sequence
    return grid


def hadamard(row, column):
    return -1 if bin(row & column).count("1") & 1 else 1


def nsss_sequence(cell_id, radio_frame):
    root = cell_id % 126 + 3
    row = HADAMARD_ROWS[cell_id // 126]
    theta = 33 / 132 * ((radio_frame // 2) % 4)
    values = []
    for n in range(132):
        wrapped = n % 131
        values.append(hadamard(row, n % 128)
                      * np.exp(-2j * np.pi * theta * n)
                      * np.exp(-1j * np.pi * root * wrapped * (wrapped + 1) / 131))
    return np.array(values)


def nsss_grid(cell_id, radio_frame):
    grid = np.zeros((SYMBOLS, SUBCARRIERS), complex)
    grid[FIRST_SYMBOL:] = nsss_sequence(cell_id, radio_frame).reshape(11, SUBCARRIERS)
    return grid


def nsss_shift(radio_frame):
    return (radio_frame // 2) % 4


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Scenario:
    cell_id:       int
    num_samples:   int
    first_frame:   int = 0       # radio frame of the NPSS at sample lead
    lead:          int = 0       # sample index of that NPSS subframe
    freq_hz:       float = 0.0   # offset at sample 0
    rate_hz_s:     float = 0.0
    snr_db:        float = None  # in the 240 kHz sample band, None for no noise
    amplitude:     float = 300.0 # RMS of a full subframe, in LSB
    seed:          int = 1
    fill:          bool = True   # random QPSK in every other subframe
    strobe_offset: object = 0    # samples, or {NPSS number: samples}
    missed:        tuple = ()    # NPSS numbers without a strobe
    strobe_count:  int = None    # strobes stop after this many NPSS


@dataclasses.dataclass
class Signal:
    scenario:    Scenario
    samples:     list           # (I, Q, strobe)
    npss_starts: list           # sample index of each NPSS subframe
    radio_frames: list          # radio frame of each NPSS subframe
    clipped:     int

    def frequency_at(self, index):
        time = index / SAMPLE_RATE
        return self.scenario.freq_hz + self.scenario.rate_hz_s * time


def strobe_shift(scenario, number):
    if isinstance(scenario.strobe_offset, dict):
        return scenario.strobe_offset.get(number, 0)
    return scenario.strobe_offset


def generate(scenario):
    rng = np.random.default_rng(scenario.seed)
    total = scenario.num_samples
    first_subframe = (scenario.first_frame * FRAME_LENGTH + NPSS_SUBFRAME * SUBFRAME_LENGTH
                      - scenario.lead)
    start_subframe = math.floor(first_subframe / SUBFRAME_LENGTH)
    skip = first_subframe - start_subframe * SUBFRAME_LENGTH
    count = -(-(total + skip) // SUBFRAME_LENGTH)

    # Resource grids
    npss = modulate(npss_grid())
    pieces = []
    for number in range(start_subframe, start_subframe + count):
        radio_frame, subframe = divmod(number, 10)
        if subframe == NPSS_SUBFRAME:
            pieces.append(npss)
        elif subframe == NSSS_SUBFRAME and radio_frame % 2 == 0:
            pieces.append(modulate(nsss_grid(scenario.cell_id, radio_frame % 1024)))
        elif scenario.fill:
            data = (rng.choice((-1, 1), (SYMBOLS, SUBCARRIERS))
                    + 1j * rng.choice((-1, 1), (SYMBOLS, SUBCARRIERS))) / math.sqrt(2)
            pieces.append(modulate(data))
        else:
            pieces.append(np.zeros(SUBFRAME_LENGTH, complex))
    baseband = np.concatenate(pieces)[skip:skip + total]

    # Channel
    time = np.arange(total) / SAMPLE_RATE
    phase = 2 * np.pi * (scenario.freq_hz * time + 0.5 * scenario.rate_hz_s * time * time)
    baseband = baseband * np.exp(1j * phase)
    if scenario.snr_db is not None:
        sigma = math.sqrt(SUBCARRIERS / 10 ** (scenario.snr_db / 10) / 2)
        baseband = baseband + sigma * (rng.standard_normal(total)
                                       + 1j * rng.standard_normal(total))

    # Quantizer
    scaled = baseband * scenario.amplitude / math.sqrt(SUBCARRIERS)
    real = np.floor(scaled.real + 0.5)
    imag = np.floor(scaled.imag + 0.5)
    clipped = int(np.sum((real > SAMPLE_MAX) | (real < SAMPLE_MIN)
                         | (imag > SAMPLE_MAX) | (imag < SAMPLE_MIN)))
    real = np.clip(real, SAMPLE_MIN, SAMPLE_MAX).astype(int)
    imag = np.clip(imag, SAMPLE_MIN, SAMPLE_MAX).astype(int)

    # Strobes
    position = scenario.lead % FRAME_LENGTH
    frame = scenario.first_frame - scenario.lead // FRAME_LENGTH
    npss_starts, radio_frames = [], []
    strobes = np.zeros(total, int)
    number = 0
    while position < total:
        npss_starts.append(position)
        radio_frames.append(frame % 1024)
        index = position + strobe_shift(scenario, number)
        wanted = scenario.strobe_count is None or number < scenario.strobe_count
        if wanted and number not in scenario.missed and 0 <= index < total:
            strobes[index] = 1
        position += FRAME_LENGTH
        frame += 1
        number += 1

    samples = list(zip(real.tolist(), imag.tolist(), strobes.tolist()))
    return Signal(scenario, samples, npss_starts, radio_frames, clipped)
