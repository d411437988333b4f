#!/usr/bin/env python3
# ============================================================================
# cell_searcher_model.py      Bit-accurate model of the cell searcher
# ============================================================================

import argparse
import dataclasses
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables  # noqa: E402


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
SAMPLE_RATE     = 240000
FRAME_LENGTH    = 2400
NPSS_LENGTH     = 240
STROBE_RANGE    = 2
CAPTURE_LEAD    = STROBE_RANGE
CAPTURE_LENGTH  = NPSS_LENGTH + 2 * STROBE_RANGE
REFINE_ORDER    = (0, -1, 1, -2, 2)
WINDOW_FIRST    = 960
WINDOW_LENGTH   = 240
HALF_FRAME      = 1200
CELLS           = 504
SHIFTS          = 4
RESOURCES       = 132
ENERGY_ENTRIES  = SHIFTS * CELLS
KAPPA           = 829216
BIN_UNITS       = 614400
HZ100_TO_F40    = 458129845
RATE_GAIN       = 190887
DELTA_LIMIT     = 16384
ENERGY_MAX      = 4095
SUM_MAX         = 65535
HADAMARD_ROWS   = (0, 31, 63, 127)

END_FOUND       = 0
END_STOPPED     = 1
END_TIMEOUT     = 2


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
REPLICA = gen_tables.npss_replica()
TWIDDLE = [gen_tables.twiddle(m) for m in range(256)]
ZC      = [gen_tables.zadoff_chu(g) for g in range(131)]
NCO     = [gen_tables.nco(p) for p in range(256)]
ATAN    = [gen_tables.arctangent(i) for i in range(16)]
SYMBOL_WINDOWS = [(symbol, gen_tables.window_start(symbol), gen_tables.window_delay(symbol))
                  for symbol in range(3, 14)]


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def pack_word(value):
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


# ----------------------------------------------------------------------------
# Products and angles
# ----------------------------------------------------------------------------
def product(newer, older):
    re = im = 0
    for (a_re, a_im), (b_re, b_im) in zip(newer, older):
        re += a_re * b_re + a_im * b_im
        im += a_im * b_re - a_re * b_im
    return wrap(re, 34), wrap(im, 34)


def normalize(value):
    re, im = value
    largest = max(abs(re), abs(im))
    shift = 0
    while largest >> shift >= 1 << 14:
        shift += 1
    return re >> shift, im >> shift


def second_product(newer, older):
    a_re, a_im = normalize(newer)
    b_re, b_im = normalize(older)
    return wrap(a_re * b_re + a_im * b_im, 30), wrap(a_im * b_re - a_re * b_im, 30)


def angle(value):
    x, y = normalize(value)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(16):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        x, y = wrap(x, 18), wrap(y, 18)
    return wrap(z, 16)


# ----------------------------------------------------------------------------
# FFT engine
# ----------------------------------------------------------------------------
def butterflies(buffer, base, size, twiddle_step):
    stage = 0
    half = size >> 1
    while half:
        for block in range(base, base + size, 2 * half):
            for offset in range(half):
                top, bottom = block + offset, block + offset + half
                a_re, a_im = buffer[top]
                b_re, b_im = buffer[bottom]
                w_re, w_im = TWIDDLE[((offset << stage) * twiddle_step) & 255]
                t_re, t_im = a_re - b_re, a_im - b_im
                buffer[top] = (wrap((a_re + b_re) >> 1, 16), wrap((a_im + b_im) >> 1, 16))
                buffer[bottom] = (wrap((t_re * w_re - t_im * w_im) >> 15, 16),
                                  wrap((t_re * w_im + t_im * w_re) >> 15, 16))
        half >>= 1
        stage += 1


def replica_load(capture):
    buffer = []
    for (h_re, h_im), (r_re, r_im) in zip(capture, REPLICA):
        buffer.append((wrap((h_re * r_re + h_im * r_im) >> 6, 16),
                       wrap((h_im * r_re - h_re * r_im) >> 6, 16)))
    return buffer + [(0, 0)] * (256 - len(buffer))


def npss_transform(capture):
    buffer = replica_load(capture)
    butterflies(buffer, 0, 256, 1)
    return buffer


def find_peak(buffer):
    best_bin, best_power = 0, -1
    for index in range(256):
        re, im = buffer[bitrev(index, 8)]
        power = re * re + im * im
        if power > best_power:
            best_bin, best_power = index, power
    bins = [buffer[bitrev((best_bin + step) & 255, 8)] for step in (-1, 0, 1)]
    return best_bin, bins[0], bins[1], bins[2]


def nsss_transforms(buffer):
    work = list(buffer)
    resources = []
    for _, start, delay in SYMBOL_WINDOWS:
        butterflies(work, start, 16, 16)
        for k in range(12):
            carrier = k - 6
            x_re, x_im = work[start + bitrev(carrier & 15, 4)]
            w_re, w_im = TWIDDLE[(2 * carrier * delay) & 255]
            resources.append((wrap((x_re * w_re - x_im * w_im) >> 14, 16),
                              wrap((x_re * w_im + x_im * w_re) >> 14, 16)))
    return work, resources


# ----------------------------------------------------------------------------
# Frequency and rate combination
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Estimate:
    peak_bin: int
    x_minus:  tuple
    x_zero:   tuple
    x_plus:   tuple
    a_p:      int
    a_q:      int
    delta:    int
    coarse:   int
    fine:     int
    f40:      int
    r40:      int


def combine(peak_bin, x_minus, x_zero, x_plus, a_p, a_q, kappa=KAPPA):
    num_re, num_im = x_minus[0] - x_plus[0], x_minus[1] - x_plus[1]
    den_re = 2 * x_zero[0] - x_minus[0] - x_plus[0]
    den_im = 2 * x_zero[1] - x_minus[1] - x_plus[1]
    numerator = num_re * den_re + num_im * den_im
    denominator = den_re * den_re + den_im * den_im
    if denominator == 0:
        delta = 0
    else:
        delta = min(DELTA_LIMIT, (abs(numerator) << 15) // denominator)
        if numerator < 0:
            delta = -delta
    signed_bin = peak_bin - 256 if peak_bin >= 128 else peak_bin
    coarse = signed_bin * BIN_UNITS + ((delta * kappa) >> 15)
    turns = (coarse - a_p + 32768) >> 16
    fine = turns * 65536 + a_p
    f40 = wrap((fine * HZ100_TO_F40) >> 16, 40)
    r40 = wrap((a_q * RATE_GAIN) >> 16, 20)
    return Estimate(peak_bin, x_minus, x_zero, x_plus, a_p, a_q, delta, coarse, fine, f40, r40)


def estimate(capture, a_p, a_q, kappa=KAPPA):
    buffer = npss_transform(capture)
    return buffer, combine(*find_peak(buffer), a_p, a_q, kappa)


# ----------------------------------------------------------------------------
# Strobe refinement
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Refinement:
    offset:  int               # chosen NPSS start, samples after the strobe
    trials:  list              # (offset, bin F-1, power F-1, bin F, power F, sum) in run order
    peak:    tuple             # find_peak() of frame F at the chosen offset
    buffer:  list              # transform left in the FFT buffer (the last one run)


def npss_at(capture, offset):
    """The 240 samples of a capture from offset samples after the strobe."""
    first = CAPTURE_LEAD + offset
    return capture[first:first + NPSS_LENGTH]


def peak_power(peak):
    re, im = peak[2]
    return re * re + im * im


def refine(capture, previous, strobe_range=STROBE_RANGE):
    """Offset with the largest summed peak power of frames F-1 and F; first in REFINE_ORDER on ties."""
    trials, best, buffer = [], None, None
    for offset in REFINE_ORDER:
        if abs(offset) > strobe_range:
            continue
        older = find_peak(npss_transform(npss_at(previous, offset)))
        buffer = npss_transform(npss_at(capture, offset))
        peak = find_peak(buffer)
        total = peak_power(older) + peak_power(peak)
        trials.append((offset, older[0], peak_power(older), peak[0], peak_power(peak), total))
        if best is None or total > best[1]:
            best = (offset, total, peak)
    return Refinement(best[0], trials, best[2], buffer)


# ----------------------------------------------------------------------------
# Dechirp NCO
# ----------------------------------------------------------------------------
def dechirp(samples, f40, r40):
    phase = 0
    frequency = f40 & ((1 << 40) - 1)
    rotated = []
    for re, im in samples:
        cosine, sine = NCO[phase >> 24]
        rotated.append(((re * cosine + im * sine) >> 10, (im * cosine - re * sine) >> 10))
        phase = (phase + (frequency >> 8)) & 0xFFFFFFFF
        frequency = (frequency + r40) & ((1 << 40) - 1)
    return rotated


# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
_REFERENCE = {}


def cell_reference(cell):
    """Conjugate Zadoff-Chu phasor times the Hadamard sign, per resource element."""
    if cell not in _REFERENCE:
        root = cell % 126 + 3
        row = HADAMARD_ROWS[cell // 126]
        values = []
        for n in range(RESOURCES):
            wrapped = n % 131
            z_re, z_im = ZC[(root * wrapped * (wrapped + 1) // 2) % 131]
            if bin(row & (n % 128)).count("1") & 1:
                z_re, z_im = -z_re, -z_im
            values.append((z_re, z_im))
        _REFERENCE[cell] = values
    return _REFERENCE[cell]


def quarter_sums(resources, cell):
    """Products RE x Z summed by n mod 4, exact."""
    sums = [[0, 0] for _ in range(4)]
    for n, ((x_re, x_im), (z_re, z_im)) in enumerate(zip(resources, cell_reference(cell))):
        total = sums[n & 3]
        total[0] += x_re * z_re - x_im * z_im
        total[1] += x_re * z_im + x_im * z_re
    return sums


def rotate_quarter(value, turns):
    re, im = value
    turns &= 3
    if turns == 0:
        return re, im
    if turns == 1:
        return -im, re
    if turns == 2:
        return -re, -im
    return im, -re


def correlate(sums, rho):
    re = im = 0
    for residue in range(4):
        part_re, part_im = rotate_quarter(sums[residue], rho * residue)
        re += part_re
        im += part_im
    return wrap(re, 33), wrap(im, 33)


def lane_energy(correlation, scale):
    c_re, c_im = correlation
    s_re = saturate(c_re >> scale, -32768, 32767)
    s_im = saturate(c_im >> scale, -32768, 32767)
    return min(ENERGY_MAX, (s_re * s_re + s_im * s_im) >> 19)


def lane(resources, cell, rho, scale):
    correlation = correlate(quarter_sums(resources, cell), rho)
    return correlation, lane_energy(correlation, scale)


# ----------------------------------------------------------------------------
# Memory images
# ----------------------------------------------------------------------------
def energy_location(entry):
    word = entry >> 1
    return word & 3, word >> 2, entry & 1


def energy_banks(table):
    """Words of u_eng_ram0..3, None where either half was never written."""
    banks = [[None] * 256 for _ in range(4)]
    for entry in range(0, ENERGY_ENTRIES, 2):
        low, high = table[entry], table[entry + 1]
        bank, row, _ = energy_location(entry)
        if low is not None and high is not None:
            banks[bank][row] = (high << 16) | low
    return banks


def fft_bins(buffer):
    """256-point transform output in bin order."""
    return [buffer[bitrev(index, 8)] for index in range(256)]


def nsss_store(resources):
    """Words of u_fft_ram1 after the NSSS transforms."""
    return [pack_word(value) for value in resources]


# ----------------------------------------------------------------------------
# Search state
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Settings:
    config:     int
    cell_range: int

    @property
    def reps(self):
        return (self.config & 15) + 1

    @property
    def parity(self):
        return (self.config >> 4) & 1

    @property
    def scale(self):
        return (self.config >> 5) & 31

    @property
    def timeout(self):
        return (self.config >> 16) & 255

    @property
    def first_cell(self):
        return self.cell_range & 511

    @property
    def last_cell(self):
        return min((self.cell_range >> 16) & 511, CELLS - 1)


@dataclasses.dataclass
class Capture:
    index:    int              # sample index of the strobe
    frame:    int
    bank:     int
    position: int              # frame position of the strobe
    p:        tuple = None
    a_p:      int = None
    q:        tuple = None
    a_q:      int = None
    taken:    bool = False


@dataclasses.dataclass
class Pass:
    number:       int
    frame:        int
    rotation:     int
    window_index: int          # sample index of the first window sample
    capture:      Capture
    fft:          list         # 256 words in address order after the refinement
    estimate:     Estimate
    refinement:   Refinement = None
    window:       list = None  # raw samples of positions 960 + offset to 1199 + offset
    rotated:      list = None
    buffer:       list = None  # FFT buffer after the eleven 16-point transforms
    resources:    list = None
    correlations: dict = None  # entry -> (C_re, C_im)
    energies:     dict = None  # entry -> E
    sums:         dict = None  # entry -> new sum
    peak:         tuple = None # (cell, shift, sum), first largest of the pass
    tie:          bool = False # another hypothesis reached the largest sum
    table:        list = None  # all 2,016 entries after the pass, None if never written
    end_index:    int = None


@dataclasses.dataclass
class SearchResult:
    number:     int
    start:      int
    settings:   Settings
    end_code:   int = None
    end_index:  int = None
    passes:     int = 0
    record:     int = None
    captures:   list = dataclasses.field(default_factory=list)
    details:    list = dataclasses.field(default_factory=list)

    @property
    def tables(self):
        return [item.table for item in self.details]


class Search:
    def __init__(self, number, start, settings):
        self.result = SearchResult(number, start, settings)
        self.settings = settings
        self.capture = None
        self.capture_samples = []
        self.last_capture = None
        self.first_frame = None
        self.taken = 0
        self.window = None
        self.idle = 0
        self.stopping = False


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------
class CellSearcher:
    def __init__(self, kappa=KAPPA, strobe_range=STROBE_RANGE):
        self.kappa = kappa
        self.strobe_range = strobe_range
        self.recent = [(0, 0)] * CAPTURE_LEAD
        self.aligned = False
        self.position = 0
        self.frame = 0
        self.index = 0
        self.banks = [None, None]
        self.energy = [None] * ENERGY_ENTRIES
        self.search = None
        self.results = []

    # Register side
    def start(self, config, cell_range):
        if self.search is not None:
            return None
        search = Search(len(self.results), self.index, Settings(config, cell_range))
        self.search = search
        self.results.append(search.result)
        return search.result

    def stop(self):
        if self.search is None:
            return
        self.search.stopping = True
        if self.search.window is None:
            self._end(END_STOPPED)

    # Sample side
    def accept(self, re, im, strobe):
        if self.aligned:
            self.position += 1
            if self.position == FRAME_LENGTH:
                self.position = 0
                self.frame = (self.frame + 1) & 255
        elif strobe:
            self.aligned = True
        if self.search is not None:
            self._step(re, im, strobe)
        self.recent = self.recent[1:] + [(re, im)]
        self.index += 1

    def run(self, samples, starts=(), stops=()):
        starts = sorted(starts, key=lambda item: item[0])
        stops = sorted(stops)
        results = []
        for index, (re, im, strobe) in enumerate(samples):
            while starts and starts[0][0] == index:
                _, config, cell_range = starts.pop(0)
                results.append(self.start(config, cell_range))
            while stops and stops[0] == index:
                stops.pop(0)
                self.stop()
            self.accept(re, im, strobe)
        return results

    def _step(self, re, im, strobe):
        search = self.search
        search.idle += 1

        # Captures
        # A strobe in the second half of a frame belongs to the frame that follows
        if strobe and search.capture is None and not search.stopping:
            frame = (self.frame + (self.position >= HALF_FRAME)) & 255
            search.capture = Capture(self.index, frame, frame & 1, self.position)
            search.capture_samples = []
        # The capture writes lag the stream by CAPTURE_LEAD samples
        if search.capture is not None:
            search.capture_samples.append((self.recent + [(re, im)])[0])
            if len(search.capture_samples) == CAPTURE_LENGTH:
                self._capture_done()

        # Window, counted from the strobe of the taken capture
        window = search.window
        first = window.capture.index + WINDOW_FIRST + window.refinement.offset if window else 0
        if window is not None and first <= self.index < first + WINDOW_LENGTH:
            if self.index == first:
                window.window_index = self.index
            window.window.append((re, im))
            if len(window.window) == WINDOW_LENGTH:
                self._nsss_done()
                if self.search is None:
                    return

        # Timeout
        timeout = search.settings.timeout
        if timeout and search.idle >= timeout * FRAME_LENGTH:
            self._end(END_TIMEOUT)

    def _capture_done(self):
        search = self.search
        capture = search.capture
        samples = search.capture_samples
        search.capture = None
        search.result.captures.append(capture)
        self.banks[capture.bank] = (capture.frame, search.result.number, samples)

        # Products of consecutive captures, strobes at one frame position
        last = search.last_capture
        search.last_capture = capture
        if (last is not None and last.frame == (capture.frame - 1) & 255
                and last.position == capture.position):
            previous = self.banks[capture.bank ^ 1][2]
            capture.p = product(npss_at(samples, 0), npss_at(previous, 0))
            capture.a_p = angle(capture.p)
            if last.p is not None:
                capture.q = second_product(capture.p, last.p)
                capture.a_q = angle(capture.q)

        # NSSS decision
        settings = search.settings
        if (capture.q is None or (capture.frame & 1) != settings.parity
                or search.taken >= settings.reps or search.stopping):
            return
        if search.first_frame is None:
            search.first_frame = capture.frame
        rotation = (((capture.frame - search.first_frame) & 255) >> 1) & 3
        refinement = refine(samples, self.banks[capture.bank ^ 1][2], self.strobe_range)
        result = combine(*refinement.peak, capture.a_p, capture.a_q, self.kappa)
        capture.taken = True
        search.taken += 1
        search.window = Pass(search.taken, capture.frame, rotation, None, capture,
                             refinement.buffer, result, refinement, window=[])

    def _nsss_done(self):
        search = self.search
        settings = search.settings
        item = search.window
        search.window = None

        # Dechirp and transforms
        item.rotated = dechirp(item.window, item.estimate.f40, item.estimate.r40)
        buffer = item.rotated + item.fft[WINDOW_LENGTH:]
        item.buffer, item.resources = nsss_transforms(buffer)

        # Pass
        first_pass = item.number == 1
        last_pass = item.number == settings.reps
        first, last = settings.first_cell, settings.last_cell
        cells = range(first, last + 1) if first <= last else range(0)
        sums = {cell: quarter_sums(item.resources, cell) for cell in cells}
        item.correlations, item.energies, item.sums = {}, {}, {}
        for shift in range(SHIFTS):
            rho = (shift + item.rotation) & 3
            for cell in cells:
                entry = CELLS * shift + cell
                correlation = correlate(sums[cell], rho)
                energy = lane_energy(correlation, settings.scale)
                old = 0 if first_pass else self.energy[entry]
                if old is None:
                    raise ModelError(f"energy entry {entry} read before it was written")
                new = min(SUM_MAX, old + energy)
                self.energy[entry] = new
                item.correlations[entry] = correlation
                item.energies[entry] = energy
                item.sums[entry] = new
                if item.peak is None or new > item.peak[2]:
                    item.peak = (cell, shift, new)
                    item.tie = False
                elif new == item.peak[2]:
                    item.tie = True
        item.table = list(self.energy)
        item.end_index = self.index
        search.result.details.append(item)
        search.result.passes = item.number
        search.idle = 0

        # Record
        if last_pass:
            cell, shift, total = item.peak if item.peak is not None else (0, 0, 0)
            freq = (item.estimate.f40 >> 20) & 0xFFFFF
            rate = (item.estimate.r40 >> 4) & 0xFFFF
            search.result.record = ((cell << 55) | (shift << 53) | (freq << 33) | (rate << 17)
                                    | (total << 1) | int(item.tie))
            self._end(END_FOUND)
        elif search.stopping:
            self._end(END_STOPPED)

    def _end(self, code):
        self.search.result.end_code = code
        self.search.result.end_index = self.index
        self.search = None


# ----------------------------------------------------------------------------
# Record and register fields
# ----------------------------------------------------------------------------
def make_config(reps=1, parity=0, scale=0, timeout=64):
    return ((reps - 1) & 15) | (parity << 4) | ((scale & 31) << 5) | ((timeout & 255) << 16)


def make_cell_range(first=0, last=CELLS - 1):
    return (first & 511) | ((last & 511) << 16)


def decode_record(record):
    freq = wrap(record >> 33, 20)
    rate = wrap(record >> 17, 16)
    return {
        "cell":      (record >> 55) & 511,
        "timing":    (record >> 53) & 3,
        "freq":      freq,
        "freq_hz":   freq * SAMPLE_RATE / 2 ** 20,
        "rate":      rate,
        "rate_hz_s": rate * SAMPLE_RATE ** 2 / 2 ** 36,
        "metric":    (record >> 1) & 0xFFFF,
        "tie":       record & 1,
    }


def f40_to_hz(f40):
    return f40 * SAMPLE_RATE / 2 ** 40


def r40_to_hz_s(r40):
    return r40 * SAMPLE_RATE ** 2 / 2 ** 40


def describe_record(record):
    if record is None:
        return "no record"
    fields = decode_record(record)
    return (f"0x{record:016x} cell {fields['cell']} timing {fields['timing']} "
            f"freq {fields['freq_hz']:.1f} Hz rate {fields['rate_hz_s']:.1f} Hz/s "
            f"metric {fields['metric']} tie {fields['tie']}")


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def read_samples(path):
    samples = []
    for line in pathlib.Path(path).read_text().split():
        word = int(line, 16)
        samples.append((wrap(word >> 12, 12), wrap(word, 12), (word >> 24) & 1))
    return samples


def read_expect(path):
    words = [int(line, 16) for line in pathlib.Path(path).read_text().split()]
    return {
        "config":     words[0],
        "cell_range": words[1],
        "length":     words[2],
        "record":     words[3],
        "end_code":   words[4],
        "passes":     words[5],
        "start":      words[6],
        "freq_hz":    wrap(words[7], 64),
        "rate_hz_s":  wrap(words[8], 64),
    }


def run_case(directory):
    directory = pathlib.Path(directory)
    samples = read_samples(directory / "samples.hex")
    expects = []
    if (directory / "expect_first.hex").exists():
        expects.append(read_expect(directory / "expect_first.hex"))
    expects.append(read_expect(directory / "expect.hex"))
    model = CellSearcher()
    starts = [(item["start"], item["config"], item["cell_range"]) for item in expects]
    results = model.run(samples, starts)
    failures = 0
    for expect, result in zip(expects, results):
        record = result.record if result.record is not None else 0
        print(f"search {result.number + 1} start {result.start}: end code {result.end_code}, "
              f"passes {result.passes}, {describe_record(result.record)}")
        matches = (record == expect["record"] and result.end_code == expect["end_code"]
                   and result.passes == expect["passes"])
        if len(samples) != expect["length"] or not matches:
            print(f"  mismatch: expected end code {expect['end_code']}, passes "
                  f"{expect['passes']}, {describe_record(expect['record'])}")
            failures += 1
    return failures


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test():
    import nbiot_signal

    cell, first_cell, last_cell = 137, 132, 143
    scenario = nbiot_signal.Scenario(cell_id=cell, num_samples=12000, first_frame=4, lead=300,
                                     freq_hz=1730.0, amplitude=300.0, seed=7)
    signal = nbiot_signal.generate(scenario)
    first_nsss = signal.radio_frames[2]
    config = make_config(reps=2, parity=0, scale=6, timeout=8)
    model = CellSearcher()
    result = model.run(signal.samples, [(0, config, make_cell_range(first_cell, last_cell))])[0]
    fields = decode_record(result.record or 0)
    checks = [
        ("end code", result.end_code, END_FOUND),
        ("passes", result.passes, 2),
        ("cell", fields["cell"], cell),
        ("timing", fields["timing"], nbiot_signal.nsss_shift(first_nsss)),
        ("freq within 50 Hz", abs(fields["freq_hz"] - 1730.0) < 50.0, True),
        ("rate within 50 Hz/s", abs(fields["rate_hz_s"]) < 50.0, True),
    ]
    failed = 0
    for name, got, wanted in checks:
        status = "ok" if got == wanted else "FAIL"
        failed += status != "ok"
        print(f"{status:4} {name:20} {got} (expected {wanted})")
    print(describe_record(result.record))
    return failed


# ----------------------------------------------------------------------------
# Strobe refinement sweep
# ----------------------------------------------------------------------------
SWEEP_SNRS = (3.0, 0.0, -3.0, -6.0, -9.0, -12.0)


def sweep_point(job):
    import nbiot_signal

    snr, seed, freq_hz, rate_hz_s, error = job
    lead = 300
    scenario = nbiot_signal.Scenario(cell_id=271, num_samples=lead + 2 * FRAME_LENGTH + 300,
                                     lead=lead, freq_hz=freq_hz, rate_hz_s=rate_hz_s,
                                     snr_db=snr, amplitude=200.0, seed=seed)
    signal = nbiot_signal.generate(scenario)

    def capture_at(strobe):
        return [(re, im) for re, im, _ in signal.samples[strobe - CAPTURE_LEAD:
                                                          strobe - CAPTURE_LEAD + CAPTURE_LENGTH]]

    strobe = lead + FRAME_LENGTH - error
    capture, previous = capture_at(strobe), capture_at(strobe - FRAME_LENGTH)
    truth = signal.frequency_at(strobe + error + 146)

    def gross(refinement):
        coarse = combine(*refinement.peak, 0, 0).coarse * 100 / 65536
        return abs(coarse - truth) > 1000.0

    refined = refine(capture, previous)
    return snr, error, refined.offset == error, gross(refined), gross(refine(capture, previous, 0))


def strobe_sweep(frames, jobs):
    """Chosen NPSS start and coarse frequency over SNR, offset, rate and strobe error."""
    import multiprocessing
    import random

    work = []
    for snr in SWEEP_SNRS:
        draw = random.Random(int(snr * 10) + 500)
        for number in range(frames):
            work.append((snr, 1000 + number, draw.uniform(-40000.0, 40000.0),
                         draw.choice((0.0, 500.0, -500.0)), number % 5 - STROBE_RANGE))
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            rows = pool.map(sweep_point, work)
    else:
        rows = [sweep_point(job) for job in work]

    print(f"{frames} frame pairs per SNR, offsets -40 to +40 kHz, rates 0 and +-500 Hz/s, "
          f"NPSS start {-STROBE_RANGE} to +{STROBE_RANGE} samples from the strobe")
    print(f"{'SNR dB':>7} {'wrong start':>12} {'exact':>6} {'lost':>5} {'lost, start 0 only':>19} "
          f"{'off':>5} {'lost':>5}")
    for snr in SWEEP_SNRS:
        chosen = [row for row in rows if row[0] == snr]
        exact = [row for row in chosen if row[1] == 0]
        off = [row for row in chosen if row[1] != 0]
        print(f"{snr:>7.0f} {sum(not row[2] for row in chosen):>12} {len(exact):>6} "
              f"{sum(row[3] for row in exact):>5} {sum(row[4] for row in exact):>19} "
              f"{len(off):>5} {sum(row[3] for row in off):>5}")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Bit-accurate model of the cell searcher.")
    parser.add_argument("case", nargs="?", help="case folder with samples.hex and expect.hex")
    parser.add_argument("--self-test", action="store_true", help="run the built-in check")
    parser.add_argument("--samples", help="samples.hex to run with the settings below")
    parser.add_argument("--config", type=lambda text: int(text, 0), default=0x00400000)
    parser.add_argument("--cell-range", type=lambda text: int(text, 0), default=0x01F70000)
    parser.add_argument("--start", type=int, default=0)
    parser.add_argument("--kappa", type=int, default=KAPPA)
    parser.add_argument("--strobe-sweep", type=int, metavar="FRAMES",
                        help="refinement sweep with FRAMES frames per SNR")
    parser.add_argument("--jobs", type=int, default=1, help="processes of the sweep")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 1 if self_test() else 0
    if arguments.strobe_sweep:
        return strobe_sweep(arguments.strobe_sweep, arguments.jobs)
    if arguments.case:
        return 1 if run_case(arguments.case) else 0
    if arguments.samples:
        model = CellSearcher(arguments.kappa)
        result = model.run(read_samples(arguments.samples),
                           [(arguments.start, arguments.config, arguments.cell_range)])[0]
        print(f"end code {result.end_code}, passes {result.passes}")
        print(describe_record(result.record))
        for item in result.details:
            print(f"pass {item.number} frame {item.frame} r {item.rotation} "
                  f"offset {item.refinement.offset:+d} "
                  f"bin {item.estimate.peak_bin} F40 {item.estimate.f40} "
                  f"R40 {item.estimate.r40} peak {item.peak}")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
