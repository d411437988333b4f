#!/usr/bin/env python3
# ============================================================================
# gen_fft_vectors.py     FFT engine vectors and expected results
# ============================================================================

import cmath
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_tables  # noqa: E402

REPLICA = gen_tables.npss_replica()
SYMBOLS = range(3, 14)
CAPTURE_WORDS = 244
STARTS = (0, -1, 1, -2, 2)


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def pack(value):
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def bitrev(value, bits):
    return int(f"{value:0{bits}b}"[::-1], 2)


# ----------------------------------------------------------------------------
# Arithmetic of the FFT engine
# ----------------------------------------------------------------------------
def replica_load(capture):
    buffer = []
    for n in range(256):
        if n < 240:
            h_re, h_im = capture[n]
            r_re, r_im = REPLICA[n]
            buffer.append((wrap16((h_re * r_re + h_im * r_im) >> 6),
                           wrap16((h_im * r_re - h_re * r_im) >> 6)))
        else:
            buffer.append((0, 0))
    return buffer


def butterfly(x, i, h, m):
    a_re, a_im = x[i]
    b_re, b_im = x[i + h]
    t_re = a_re - b_re
    t_im = a_im - b_im
    w_re, w_im = gen_tables.twiddle(m)
    x[i] = ((a_re + b_re) >> 1, (a_im + b_im) >> 1)
    x[i + h] = (wrap16((t_re * w_re - t_im * w_im) >> 15),
                wrap16((t_re * w_im + t_im * w_re) >> 15))


def transform(x, base, size):
    stages = size.bit_length() - 1
    for stage in range(stages):
        h = (size // 2) >> stage
        for block in range(0, size, 2 * h):
            for j in range(h):
                m = (j << stage) if size == 256 else ((j << stage) << 4)
                butterfly(x, base + block + j, h, m)


def peak_search(x):
    best = 0
    best_bin = 0
    for b in range(256):
        re, im = x[bitrev(b, 8)]
        power = re * re + im * im
        if power > best:
            best = power
            best_bin = b
    return best_bin


def fft256(capture):
    x = replica_load(capture)
    transform(x, 0, 256)
    b = peak_search(x)
    neighbours = [x[bitrev((b + offset) % 256, 8)] for offset in (-1, 0, 1)]
    return x, b, neighbours


def bin_powers(x):
    return [re * re + im * im for re, im in (x[bitrev(k, 8)] for k in range(256))]


def peak_power(neighbours):
    re, im = neighbours[1]
    return re * re + im * im


# ----------------------------------------------------------------------------
# Start trials over the captures of frames F-1 and F
# ----------------------------------------------------------------------------
class Decision:
    def __init__(self, previous, capture):
        self.trials = []
        held = None
        for offset in STARTS:
            first = 2 + offset
            older = fft256(previous[first:first + 240])
            self.buffer, b, neighbours = fft256(capture[first:first + 240])
            total = peak_power(older[2]) + peak_power(neighbours)
            self.trials.append((offset, total, bin_powers(self.buffer)))
            if held is None or total > held[1]:
                held = (offset, total, b, neighbours)
        self.offset, self.total, self.peak_bin, self.neighbours = held

    def held_before(self, offset):
        """Metric held when the trial of offset is decided."""
        best = None
        for trial_offset, total, _ in self.trials:
            if trial_offset == offset:
                return best
            best = total if best is None else max(best, total)
        raise ValueError(offset)


def nsss(window):
    x = list(window)
    for symbol in SYMBOLS:
        transform(x, gen_tables.window_start(symbol), 16)
    elements = []
    for symbol in SYMBOLS:
        start = gen_tables.window_start(symbol)
        delay = gen_tables.window_delay(symbol)
        for k in range(12):
            kk = k - 6
            x_re, x_im = x[start + bitrev(kk % 16, 4)]
            w_re, w_im = gen_tables.twiddle((2 * kk * delay) % 256)
            elements.append((wrap16((x_re * w_re - x_im * w_im) >> 14),
                             wrap16((x_re * w_im + x_im * w_re) >> 14)))
    return x, elements


# ----------------------------------------------------------------------------
# Captures
# ----------------------------------------------------------------------------
def clip12(value):
    return max(-2048, min(2047, value))


def random_capture(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
            for _ in range(CAPTURE_WORDS)]


def noise_capture(rng, amplitude=20):
    return random_capture(rng, amplitude)


def tone_capture(rng, tone_bin, gain, start_word=2):
    # The replica times a tone, aligned with the start that begins at start_word
    capture = noise_capture(rng)
    for n in range(240):
        r_re, r_im = REPLICA[n]
        value = gain * complex(r_re, r_im) * cmath.exp(2j * math.pi * tone_bin * n / 256)
        value += complex(*capture[start_word + n])
        capture[start_word + n] = (clip12(round(value.real)), clip12(round(value.imag)))
    return capture


def quiet_capture(rng):
    # Nonzero only where every start meets a zero of the replica, so that
    # every transform is zero
    capture = []
    for word in range(CAPTURE_WORDS):
        silent = all(not 0 <= word - start < 240 or REPLICA[word - start] == (0, 0)
                     for start in range(5))
        capture.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047)) if silent else (0, 0))
    return capture


def tie_capture(rng):
    # Start 0 reads a buffer supported on words 64, 128 and 192, which
    # transforms exactly, so its power repeats every four bins.
    while True:
        capture = [(0, 0)] * CAPTURE_WORDS
        for n in (64, 128, 192):
            capture[2 + n] = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        x, b, _ = fft256(capture[2:242])
        powers = bin_powers(x)
        if b == 3 and powers.count(max(powers)) > 1:
            return capture


def expect_decision(decision, offset, peak_bin=None):
    if decision.offset != offset:
        raise SystemExit(f"decision case holds start {decision.offset:+d}, not {offset:+d}")
    if peak_bin is not None and decision.peak_bin != peak_bin:
        raise SystemExit(f"decision case lands on bin {decision.peak_bin}, not {peak_bin}")
    return decision


def late_bin_case(rng):
    # Start -1 wins only through bin 255 of its frame F transform: without
    # that bin its metric stays below the one held from start 0.
    previous = noise_capture(rng, 4)
    capture = tone_capture(rng, 255, 11, start_word=1)
    decision = expect_decision(Decision(previous, capture), -1, 255)
    offset, total, powers = decision.trials[1]
    older = total - powers[255]
    if older + max(powers[:255]) > decision.held_before(-1):
        raise SystemExit("bin 255 case is also won without bin 255")
    return previous, capture


def tie_case(rng):
    previous = tone_capture(rng, 17, 11, start_word=2)
    capture = tie_capture(rng)
    decision = expect_decision(Decision(previous, capture), 0, 3)
    powers = decision.trials[0][2]
    if powers.count(max(powers)) < 2:
        raise SystemExit("tie case has a single largest bin")
    return previous, capture


def equal_case(rng):
    # A constant capture gives every start the same product, so the metrics
    # tie and start 0 is kept
    value = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
    capture = [value] * CAPTURE_WORDS
    decision = expect_decision(Decision(capture, capture), 0)
    if len({total for _, total, _ in decision.trials}) != 1 or decision.total == 0:
        raise SystemExit("equal case has unequal or zero metrics")
    return capture, capture


def quiet_case(rng):
    previous, capture = quiet_capture(rng), quiet_capture(rng)
    decision = expect_decision(Decision(previous, capture), 0, 0)
    if decision.total != 0:
        raise SystemExit("quiet case has a nonzero metric")
    return previous, capture


# ----------------------------------------------------------------------------
# NSSS windows
# ----------------------------------------------------------------------------
def random_window(rng, low, high):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(240)]


def subcarrier_window(rng, subcarrier):
    window = []
    for n in range(240):
        value = 3000 * cmath.exp(2j * math.pi * (subcarrier - 6) * 15000 * n / 240000)
        window.append((round(value.real) + rng.randint(-30, 30), round(value.imag) + rng.randint(-30, 30)))
    return window


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_words(path, words):
    path.write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))


def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/unit_fft")
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)

    # Captures of frames F-1 and F. The cases that hold start 0 follow cases
    # that hold another start, and the quiet case follows a nonzero metric.
    pairs = [
        (random_capture(rng, 2048), random_capture(rng, 2048)),
        (tone_capture(rng, 0, 11, start_word=2), tone_capture(rng, 0, 11, start_word=2)),
        late_bin_case(rng),
        tie_case(rng),
        (tone_capture(rng, 128, 6, start_word=4), tone_capture(rng, 128, 6, start_word=4)),
        quiet_case(rng),
        (tone_capture(rng, 77, 9, start_word=0), noise_capture(rng)),
        equal_case(rng),
        (noise_capture(rng), tone_capture(rng, 200, 9, start_word=3)),
        (random_capture(rng, 300), random_capture(rng, 300)),
        (random_capture(rng, 2048), random_capture(rng, 2048)),
    ]
    wanted = [None, 0, -1, 0, 2, 0, -2, 0, 1, None, None]
    decisions = []
    for (previous, capture), offset in zip(pairs, wanted):
        decision = Decision(previous, capture)
        if offset is not None:
            expect_decision(decision, offset)
        decisions.append(decision)
    offsets = [decision.offset for decision in decisions]

    windows = [
        random_window(rng, -4096, 4095),
        random_window(rng, -32768, 32767),
        subcarrier_window(rng, 9),
        random_window(rng, -4096, 4095),
    ]

    capture_words = []
    expect_words = []
    for (previous, capture), decision in zip(pairs, decisions):
        capture_words += [pack(value) for value in previous + capture]
        expect_words += ([pack(value) for value in decision.buffer] + [decision.peak_bin]
                         + [pack(value) for value in decision.neighbours] + [decision.offset & 7])

    window_words = []
    nsss_words = []
    for window in windows:
        x, elements = nsss(window)
        window_words += [pack(value) for value in window]
        nsss_words += [pack(value) for value in x] + [pack(value) for value in elements]

    write_words(out / "f256_capture.hex", capture_words)
    write_words(out / "f256_expect.hex", expect_words)
    write_words(out / "nsss_window.hex", window_words)
    write_words(out / "nsss_expect.hex", nsss_words)
    (out / "cases.txt").write_text(f"{len(pairs)} {len(windows)}\n")
    print(f"{len(pairs)} capture pairs with starts {offsets} and {len(windows)} windows written to {out}")


if __name__ == "__main__":
    main()
