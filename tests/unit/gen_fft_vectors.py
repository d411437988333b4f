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
            for _ in range(240)]


def tone_capture(rng, tone_bin, gain):
    capture = []
    for n in range(240):
        r_re, r_im = REPLICA[n]
        value = gain * complex(r_re, r_im) * cmath.exp(2j * math.pi * tone_bin * n / 256)
        value += complex(rng.randint(-20, 20), rng.randint(-20, 20))
        capture.append((clip12(round(value.real)), clip12(round(value.imag))))
    return capture


def sparse_capture(rng, support):
    # Zero where the replica is nonzero outside the support; anything where
    # the replica is zero, which the product removes again.
    capture = []
    for n in range(240):
        if REPLICA[n] == (0, 0) or n in support:
            capture.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
        else:
            capture.append((0, 0))
    return capture


def tie_capture(rng):
    # A buffer supported on words 64, 128 and 192 transforms exactly, so the
    # power repeats every four bins and the maximum is shared by 64 bins.
    while True:
        capture = sparse_capture(rng, (64, 128, 192))
        x, b, _ = fft256(capture)
        powers = [re * re + im * im for re, im in (x[bitrev(k, 8)] for k in range(256))]
        if b == 3 and powers.count(max(powers)) > 1:
            return capture


def check_peak(capture, wanted):
    _, b, _ = fft256(capture)
    if b != wanted:
        raise SystemExit(f"peak case lands on bin {b}, not {wanted}")
    return capture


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

    captures = [
        random_capture(rng, 2048),
        check_peak(tone_capture(rng, 0, 11), 0),
        check_peak(tone_capture(rng, 255, 11), 255),
        tie_capture(rng),
        sparse_capture(rng, ()),
        check_peak(tone_capture(rng, 128, 6), 128),
        random_capture(rng, 300),
        random_capture(rng, 2048),
    ]
    windows = [
        random_window(rng, -4096, 4095),
        random_window(rng, -32768, 32767),
        subcarrier_window(rng, 9),
        random_window(rng, -4096, 4095),
    ]

    capture_words = []
    expect_words = []
    for capture in captures:
        x, b, neighbours = fft256(capture)
        capture_words += [pack(value) for value in capture]
        expect_words += [pack(value) for value in x] + [b] + [pack(value) for value in neighbours]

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
    (out / "cases.txt").write_text(f"{len(captures)} {len(windows)}\n")
    print(f"{len(captures)} captures and {len(windows)} windows written to {out}")


if __name__ == "__main__":
    main()
