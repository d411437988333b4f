#!/usr/bin/env python3
# ============================================================================
# gen_lane_vectors.py    Lane and pass vectors with reference results
# ============================================================================

import argparse
import math
import pathlib
import random

ELEMENTS = 132
CELLS = 504
WORDS = 1008


def rnd(x):
    return math.floor(x + 0.5)


ZC = [(rnd(127 * math.cos(2 * math.pi * g / 131)), rnd(127 * math.sin(2 * math.pi * g / 131)))
      for g in range(131)]


# ----------------------------------------------------------------------------
# Reference arithmetic
# ----------------------------------------------------------------------------
def sat16(x):
    return max(-32768, min(32767, x))


def hadamard_row(cell):
    return (0, 31, 63, 127)[cell // 126]


def sequence(cell, rho, n):
    """Sequence value that multiplies RE n: Z times the sign and the turn."""
    root = cell % 126 + 3
    wrapped = n % 131
    phase = (root * wrapped * (wrapped + 1) // 2) % 131
    value_re, value_im = ZC[phase]
    if bin(hadamard_row(cell) & (n % 128)).count("1") % 2:
        value_re, value_im = -value_re, -value_im
    for _ in range((rho * n) % 4):
        value_re, value_im = -value_im, value_re
    return value_re, value_im


def correlate(elements, cell, rho):
    acc_re = 0
    acc_im = 0
    for n, (a, b) in enumerate(elements):
        c, d = sequence(cell, rho, n)
        acc_re += a * c - b * d
        acc_im += a * d + b * c
    assert -2**32 <= acc_re < 2**32 and -2**32 <= acc_im < 2**32
    return acc_re, acc_im


def energy(elements, cell, rho, scale):
    acc_re, acc_im = correlate(elements, cell, rho)
    scaled_re = sat16(acc_re >> scale)
    scaled_im = sat16(acc_im >> scale)
    return min(4095, (scaled_re * scaled_re + scaled_im * scaled_im) >> 19)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def random_elements(rng, amplitude):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
            for _ in range(ELEMENTS)]


def matched_elements(rng, cell, rho, amplitude, noise):
    """Conjugate of the hypothesis sequence plus noise, so it correlates."""
    elements = []
    for n in range(ELEMENTS):
        c, d = sequence(cell, rho, n)
        a = sat16(amplitude * c // 127 + rng.randint(-noise, noise))
        b = sat16(-amplitude * d // 127 + rng.randint(-noise, noise))
        elements.append((a, b))
    return elements


def extreme_elements(rng):
    corner = rng.choice([(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)])
    return [corner] * ELEMENTS


def word(element):
    a, b = element
    return ((a & 0xffff) << 16) | (b & 0xffff)


def write_hex(path, values, digits=8):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


# ----------------------------------------------------------------------------
# Lane vectors
# ----------------------------------------------------------------------------
def lane_vectors(rng, out):
    corner_cells = [0, 125, 126, 251, 252, 377, 378, 503]
    runs = [
        (0, "random", 40),
        (7, "random", 2000),
        (10, "random", 20000),
        (11, "random", 32767),
        (14, "matched", 30000),
        (16, "matched", 32767),
        (31, "extreme", 0),
        (12, "extreme", 0),
        (0, "random", 32767),
    ]
    group_words = []
    element_words = []
    energies = []
    for run_index, (scale, kind, amplitude) in enumerate(runs):
        cells = corner_cells + [rng.randrange(CELLS) for _ in range(4)]
        rng.shuffle(cells)
        for index, cell in enumerate(cells):
            rho = (index + run_index) % 4
            enable = 0 if index == 5 else 1
            if kind == "random":
                elements = random_elements(rng, amplitude)
            elif kind == "matched":
                elements = matched_elements(rng, cell, rho, amplitude, 2000)
            else:
                elements = extreme_elements(rng)
            value = energy(elements, cell, rho, scale)
            gap = 1 if index == 0 else 0
            group_words.append((gap << 31) | (enable << 30) | (scale << 25) | (rho << 23)
                               | (cell << 14) | value)
            element_words += [word(e) for e in elements]
            energies.append(value)
    # Padded to the testbench's table of 256 groups
    padding = [0] * (256 - len(group_words))
    write_hex(out / "lane_groups.hex", [len(group_words)] + group_words + padding)
    write_hex(out / "lane_re.hex", element_words)
    print(f"lane vectors: {len(group_words)} groups, {len(set(energies))} distinct energies, "
          f"{energies.count(4095)} clamped, {energies.count(0)} zero")


# ----------------------------------------------------------------------------
# Pass vectors
# ----------------------------------------------------------------------------
def run_pass(memory, elements, setting):
    """Apply one pass to the entry image and return the record fields."""
    first, last, rotation, scale, first_pass, last_pass, freq, rate = setting
    best = None
    tied = False
    for shift in range(4):
        for cell in range(first, last + 1):
            entry = 504 * shift + cell
            value = energy(elements, cell, (shift + rotation) % 4, scale)
            old = 0 if first_pass else memory[entry]
            memory[entry] = min(65535, old + value)
            if last_pass and (best is None or memory[entry] > best[0]):
                best = (memory[entry], cell, shift)
                tied = False
            elif last_pass and memory[entry] == best[0]:
                tied = True
    if not last_pass:
        return 0
    if best is None:
        best = (0, 0, 0)
    metric, cell, shift = best
    return ((cell << 55) | (shift << 53) | (freq << 33) | (rate << 17) | (metric << 1)
            | int(tied))


def image(memory):
    words = []
    for index in range(WORDS):
        words.append((memory[2 * index + 1] << 16) | memory[2 * index])
    return words


def pass_case(rng, out, name, settings, element_sets, memory):
    images = []
    records = []
    init = image(memory)
    for setting, elements in zip(settings, element_sets):
        records.append(run_pass(memory, elements, setting))
        images += image(memory)
    # Padded to the testbench's table of eight passes
    config = [len(settings)]
    for setting in settings:
        config += list(setting)
    config += [0] * (65 - len(config))
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "config.hex", config)
    write_hex(folder / "re.hex", [word(e) for elements in element_sets for e in elements])
    write_hex(folder / "mem_init.hex", init)
    write_hex(folder / "mem_expect.hex", images)
    write_hex(folder / "record.hex", records, 16)


def pass_vectors(rng, out):
    # Small ranges: a partial last group for every lane count, a range that
    # starts on an odd cell, high stored sums for saturation and ties, and an
    # empty range.
    memory = [rng.randrange(65536) for _ in range(2 * WORDS)]
    for entry in rng.sample(range(2016), 400):
        memory[entry] = rng.randrange(64500, 65536)
    settings = [
        (120, 133, 1, 10, 0, 0, 0, 0),
        (377, 389, 2, 11, 1, 0, 0, 0),
        (20, 10, 0, 9, 0, 0, 0, 0),
        (120, 133, 3, 9, 0, 1, rng.randrange(1 << 20), rng.randrange(1 << 16)),
        (377, 389, 0, 12, 1, 1, rng.randrange(1 << 20), rng.randrange(1 << 16)),
    ]
    element_sets = [
        random_elements(rng, 12000),
        random_elements(rng, 30000),
        random_elements(rng, 1000),
        random_elements(rng, 20000),
        matched_elements(rng, 383, 2, 9000, 3000),
    ]
    pass_case(rng, out, "small", settings, element_sets, memory)

    # Full range, one pass that is both the first and the last of a search
    memory = [rng.randrange(65536) for _ in range(2 * WORDS)]
    cell = rng.randrange(CELLS)
    shift = rng.randrange(4)
    rotation = 1
    settings = [(0, 503, rotation, 12, 1, 1, rng.randrange(1 << 20), rng.randrange(1 << 16))]
    element_sets = [matched_elements(rng, cell, (shift + rotation) % 4, 6000, 2000)]
    pass_case(rng, out, "full", settings, element_sets, memory)
    print(f"pass vectors: full range peak planted at cell {cell}, shift {shift}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?", default="build/unit_pass/vectors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    lane_vectors(rng, out)
    pass_vectors(rng, out)


if __name__ == "__main__":
    main()
