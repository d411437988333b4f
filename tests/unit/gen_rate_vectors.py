#!/usr/bin/env python3
# ============================================================================
# gen_rate_vectors.py    Vectors for the rate estimator and NCO tests
# ============================================================================

import math
import pathlib
import random
import sys

SAMPLE_RATE = 240000.0
CAPTURE_LENGTH = 240
CAPTURE_LEAD = 2
FRAME_LENGTH = 2400
WINDOW_LENGTH = 240
KAPPA = 829216
FREQ_SCALE = 458129845
RATE_SCALE = 190887


def rnd(x):
    return math.floor(x + 0.5)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


# ----------------------------------------------------------------------------
# Products and angles
# ----------------------------------------------------------------------------
ARCTANGENT = [rnd(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def product(newer, older):
    re = sum(a_re * b_re + a_im * b_im for (a_re, a_im), (b_re, b_im) in zip(newer, older))
    im = sum(a_im * b_re - a_re * b_im for (a_re, a_im), (b_re, b_im) in zip(newer, older))
    assert fits(re, 34) and fits(im, 34)
    return re, im


def norm(value):
    re, im = value
    largest = max(abs(re), abs(im))
    shift = 0
    while (largest >> shift) >= 1 << 14:
        shift += 1
    return re >> shift, im >> shift


def angle(value):
    x, y = norm(value)
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTANGENT[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTANGENT[i]
        x, y = wrap(x, 18), wrap(y, 18)
    return z % 65536


def second_product(current, previous):
    c_re, c_im = norm(current)
    p_re, p_im = norm(previous)
    q = (c_re * p_re + c_im * p_im, c_im * p_re - c_re * p_im)
    assert fits(q[0], 30) and fits(q[1], 30)
    return q


# ----------------------------------------------------------------------------
# Frequency and rate combination
# ----------------------------------------------------------------------------
def combine(peak_bin, x_m, x_0, x_p, a_p, a_q):
    num = (x_m[0] - x_p[0], x_m[1] - x_p[1])
    den = (2 * x_0[0] - x_m[0] - x_p[0], 2 * x_0[1] - x_m[1] - x_p[1])
    nr = num[0] * den[0] + num[1] * den[1]
    dd = den[0] ** 2 + den[1] ** 2
    if dd == 0 or nr == 0:
        delta = 0
    else:
        delta = min(16384, (abs(nr) << 15) // dd)
        delta = -delta if nr < 0 else delta
    signed_bin = peak_bin - 256 if peak_bin >= 128 else peak_bin
    tc = signed_bin * 614400 + ((delta * KAPPA) >> 15)
    assert fits(tc, 28)
    a_p_signed = wrap(a_p, 16)
    k = (tc - a_p_signed + 32768) >> 16
    t = k * 65536 + a_p_signed
    # The angle taken as unsigned gives the same T
    assert ((tc - a_p + 32768) >> 16) * 65536 + a_p == t
    f40 = wrap((t * FREQ_SCALE) >> 16, 40)
    r40 = wrap((wrap(a_q, 16) * RATE_SCALE) >> 16, 20)
    return tc, f40, r40


# ----------------------------------------------------------------------------
# Dechirp NCO
# ----------------------------------------------------------------------------
COSINE = [rnd(1023 * math.cos(2 * math.pi * p / 256)) for p in range(256)]
SINE = [rnd(1023 * math.sin(2 * math.pi * p / 256)) for p in range(256)]


class Nco:
    def __init__(self):
        self.phase = 0
        self.freq = 0
        self.rate = 0

    def load(self, f40, r40):
        self.phase = 0
        self.freq = f40 & ((1 << 40) - 1)
        self.rate = r40

    def rotate(self, x_re, x_im):
        p = self.phase >> 24
        y_re = (x_re * COSINE[p] + x_im * SINE[p]) >> 10
        y_im = (x_im * COSINE[p] - x_re * SINE[p]) >> 10
        assert fits(y_re, 13) and fits(y_im, 13)
        self.phase = (self.phase + (self.freq >> 8)) % (1 << 32)
        self.freq = (self.freq + self.rate) % (1 << 40)
        return y_re, y_im


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def tone_capture(rng, frame, freq_hz, rate_hz_s, amplitude, noise):
    capture = []
    for n in range(CAPTURE_LENGTH):
        t = (frame * FRAME_LENGTH + n) / SAMPLE_RATE
        phase = 2 * math.pi * (freq_hz * t + 0.5 * rate_hz_s * t * t)
        re = rnd(amplitude * math.cos(phase) + rng.gauss(0, noise))
        im = rnd(amplitude * math.sin(phase) + rng.gauss(0, noise))
        capture.append((max(-2048, min(2047, re)), max(-2048, min(2047, im))))
    return capture


def single_capture(re, im):
    return [(re, im)] + [(0, 0)] * (CAPTURE_LENGTH - 1)


def random_bin_values(rng):
    def part():
        return rng.choice([rng.randint(-32768, 32767), rng.randint(-300, 300), -32768, 32767])
    return [(part(), part()) for _ in range(3)]


class RateScript:
    """Commands for the rate estimator testbench and the expected results."""

    def __init__(self, rng):
        self.rng = rng
        self.captures = []
        self.lines = []
        self.banks = [None, None]
        self.stored = None
        self.a_p = 0
        self.a_q = 0
        self.products = 0
        self.combinations = 0

    def load(self, bank, capture):
        # Words 0, 1, 242 and 243 lie outside the products and hold noise
        # that a wrong read address would add to P
        def edge():
            return [(self.rng.randint(-2048, 2047), self.rng.randint(-2048, 2047))
                    for _ in range(CAPTURE_LEAD)]
        self.captures.append(edge() + capture + edge())
        self.banks[bank] = capture
        self.lines.append(f"1 {bank} {len(self.captures) - 1}")

    def product(self, bank, use_prev):
        p = product(self.banks[bank], self.banks[1 - bank])
        self.a_p = angle(p)
        if use_prev:
            self.a_q = angle(second_product(p, self.stored))
        self.stored = p
        n_re, n_im = norm(p)
        self.lines.append(f"2 {bank} {int(use_prev)} {self.a_p:04x} {self.a_q:04x} "
                          f"{n_re & 0x7FFF:04x} {n_im & 0x7FFF:04x}")
        self.products += 1

    def combine(self, peak_bin, x_m, x_0, x_p):
        tc, f40, r40 = combine(peak_bin, x_m, x_0, x_p, self.a_p, self.a_q)
        self.lines.append(
            f"3 {peak_bin:02x} {word(*x_m):08x} {word(*x_0):08x} {word(*x_p):08x} "
            f"{tc & 0xFFFFFFF:07x} {f40 & ((1 << 40) - 1):010x} {r40 & 0xFFFFF:05x}")
        self.combinations += 1


def exact_delta(delta):
    # num = delta and den = 32768 on the real axis give delta exactly
    return [(0, 0), ((32768 - delta) // 2, 0), (-delta, 0)]


def rounding_boundary(a_p, target):
    """Bin and values with (Tc - A_P + 32768) mod 65536 equal to target."""
    by_residue = {}
    for delta in range(-16384, 16384, 2):
        by_residue.setdefault(((delta * KAPPA) >> 15) % 65536, delta)
    for peak_bin in range(256):
        signed_bin = peak_bin - 256 if peak_bin >= 128 else peak_bin
        residue = (target + wrap(a_p, 16) - 32768 - signed_bin * 614400) % 65536
        if residue in by_residue:
            return peak_bin, exact_delta(by_residue[residue])
    return None


def rate_vectors(rng):
    script = RateScript(random.Random(rng.randint(0, 1 << 30)))

    # Tone sequences: P of frames F-1 and F, then Q
    for _ in range(8):
        freq = rng.uniform(-45.0, 45.0)
        rate = rng.uniform(-300.0, 300.0)
        amplitude = rng.choice([1800, 900, 120, 12, 3])
        noise = rng.choice([0.0, 0.3, 2.0, 40.0])
        frame = rng.randint(0, 200)
        caps = [tone_capture(rng, frame + i, freq, rate, amplitude, noise) for i in range(3)]
        bank = frame % 2
        script.load(bank, caps[0])
        script.load(1 - bank, caps[1])
        script.product(1 - bank, False)
        script.load(bank, caps[2])
        script.product(bank, True)
        if noise == 0.0 and amplitude >= 120:
            older = (frame + 1) * FRAME_LENGTH / SAMPLE_RATE + 0.0005
            newer = older + FRAME_LENGTH / SAMPLE_RATE
            turns = freq * (newer - older) + 0.5 * rate * (newer ** 2 - older ** 2)
            expected = round(turns * 65536) % 65536
            error = (script.a_p - expected + 32768) % 65536 - 32768
            assert abs(error) < 400, (freq, script.a_p, expected)
            expected = round(rate * (newer - older) ** 2 * 65536) % 65536
            error = (script.a_q - expected + 32768) % 65536 - 32768
            assert abs(error) < 400, (rate, script.a_q, expected)
        for _ in range(2):
            peak_bin = rng.randint(0, 255)
            script.combine(peak_bin, *random_bin_values(rng))

    # Normalization boundaries and extremes
    specials = [
        ((-1024, 0), (16, 0)),
        ((1024, 0), (16, 0)),
        ((-1024, 1), (16, 0)),
        ((1023, -1), (16, 1)),
        ((-2048, -2048), (-2048, 2047)),
        ((0, 0), (0, 0)),
        ((5, -3), (-7, 2)),
        ((-1, 0), (1, 0)),
        ((0, -512), (32, 0)),
        ((-2048, 0), (-2048, 0)),
        ((-151, 0), (217, 0)),
        ((0, -151), (217, 0)),
        ((-151, 3), (434, 0)),
        ((0, 151), (217, 0)),
    ]
    for (a, b) in specials:
        script.load(0, single_capture(*b))
        script.load(1, single_capture(*a))
        script.product(1, True)
    full = [(-2048, -2048)] * CAPTURE_LENGTH
    script.load(0, [(2047, -2048)] * CAPTURE_LENGTH)
    script.load(1, full)
    script.product(1, False)
    script.product(0, True)

    # Combination corners
    corners = [
        (0, [(0, 0), (0, 0), (0, 0)]),
        (5, [(100, -20), (100, -20), (100, -20)]),
        (255, [(-32768, -32768), (32767, 32767), (-32768, -32768)]),
        (128, [(32767, 0), (-32768, 0), (-32768, 0)]),
        (127, [(-32768, 0), (32767, 0), (32767, 0)]),
        (1, [(4000, 0), (10, 0), (0, 0)]),
        (254, [(0, 0), (10, 0), (4000, 0)]),
        (64, [(300, 0), (1000, 0), (300, 0)]),
        (200, [(7, 3), (9, 1), (7, 3)]),
        (128, [(-32768, -32768), (-32768, -32768), (32767, 32767)]),
        (127, [(32767, 32767), (-32768, -32768), (-32768, -32768)]),
    ]
    for peak_bin, values in corners:
        script.combine(peak_bin, *values)

    for _ in range(24):
        script.combine(rng.randint(0, 255), *random_bin_values(rng))

    # Small values keep dd small, where a remainder error reaches the quotient
    for _ in range(20):
        values = [(rng.randint(-12, 12), rng.randint(-12, 12)) for _ in range(3)]
        script.combine(rng.randint(0, 255), *values)

    # k on both sides of its rounding boundary, and exact deltas
    boundaries = 0
    for (a, b) in specials[:8]:
        script.load(0, single_capture(*b))
        script.load(1, single_capture(*a))
        script.product(1, False)
        for target in (0, 65535):
            found = rounding_boundary(script.a_p, target)
            if found:
                script.combine(found[0], *found[1])
                boundaries += 1
    assert boundaries >= 12
    for delta in (-16384, -16382, -2, 2, 16382):
        script.combine(rng.randint(0, 255), *exact_delta(delta))

    return script


def later(frame, position, distance):
    position += distance
    return frame + position // FRAME_LENGTH, position % FRAME_LENGTH


def nco_vectors(rng):
    # Window decisions: frame and position of the held sample, start o, take,
    # F40, R40 and cycles of win_pend. The window starts 2 + o samples after
    # the held sample and may cross the end of a frame.
    decisions = [
        (4, 958, 0, 1, rng.randint(-(1 << 36), 1 << 36), rng.randint(-(1 << 17), 1 << 17), 25),
        (5, 958, 1, 0, rng.randint(-(1 << 39), (1 << 39) - 1), rng.randint(-(1 << 19), (1 << 19) - 1), 9),
        (5, 2300, 1, 1, rng.randint(-(1 << 39), (1 << 39) - 1), rng.randint(-(1 << 19), (1 << 19) - 1), 0),
        (6, 1000, -2, 1, -(1 << 39), -(1 << 19), 3),
        (7, 2398, 2, 1, (1 << 39) - 1, (1 << 19) - 1, 40),
        (8, 600, -1, 1, rng.randint(-(1 << 39), (1 << 39) - 1), rng.randint(-(1 << 19), (1 << 19) - 1), 5),
    ]
    windows = [(frame, position) + later(frame, position, 2 + offset) + (take, f40, r40, pend)
               for frame, position, offset, take, f40, r40, pend in decisions]

    stream = []
    # Unaligned samples, one of them at the held position of the first window
    for n in range(12):
        stream.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047), 0,
                       958 if n == 5 else 0, 4 if n == 5 else 0, 0))
    frame, position = 3, 2300
    while (frame, position) != (8, 1300):
        strobe = 1 if position == 0 else 0
        stream.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047), strobe,
                       position, frame, 1))
        position += 1
        if position == FRAME_LENGTH:
            frame, position = frame + 1, 0

    nco = Nco()
    expected = []
    pending = list(windows)
    left = 0
    for re, im, strobe, position, frame, aligned in stream:
        first = 0
        if aligned and pending and (frame, position) == pending[0][2:4]:
            _, _, _, _, take, f40, r40, _ = pending.pop(0)
            if take:
                nco.load(f40, r40)
                first, left = 1, WINDOW_LENGTH
        rot = nco.rotate(re, im) if left else (0, 0)
        expected.append((re, im, strobe, position, frame, aligned, int(left > 0), first) + rot)
        left = max(left - 1, 0)
    assert not pending
    return windows, stream, expected


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/unit_rate")
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 7)

    script = rate_vectors(rng)
    with open(out / "rate_captures.hex", "w") as f:
        for capture in script.captures:
            for re, im in capture:
                f.write(f"{word(re, im):08x}\n")
    with open(out / "rate_script.txt", "w") as f:
        f.write("\n".join(script.lines) + f"\n0 {script.products} {script.combinations}\n")

    windows, stream, expected = nco_vectors(rng)
    with open(out / "nco_windows.txt", "w") as f:
        for hold_frame, hold_position, frame, position, take, f40, r40, pend in windows:
            f.write(f"{hold_frame:02x} {hold_position:03x} {frame:02x} {position:03x} {take} "
                    f"{f40 & ((1 << 40) - 1):010x} {r40 & 0xFFFFF:05x} {pend}\n")
    with open(out / "nco_stream.hex", "w") as f:
        for re, im, strobe, position, frame, aligned in stream:
            f.write(f"{re & 0xFFF:03x} {im & 0xFFF:03x} {strobe} {position:03x} {frame:02x} {aligned}\n")
    with open(out / "nco_expected.hex", "w") as f:
        for re, im, strobe, position, frame, aligned, nsss, first, y_re, y_im in expected:
            f.write(f"{re & 0xFFF:03x} {im & 0xFFF:03x} {strobe} {position:03x} {frame:02x} "
                    f"{aligned} {nsss} {first} {y_re & 0x1FFF:04x} {y_im & 0x1FFF:04x}\n")

    print(f"rate: {len(script.captures)} captures, {script.products} products, "
          f"{script.combinations} combinations")
    print(f"nco: {len(stream)} samples, {sum(e[6] for e in expected)} rotated, "
          f"{len(windows)} window decisions")


if __name__ == "__main__":
    main()
