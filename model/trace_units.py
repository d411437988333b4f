#!/usr/bin/env python3
# ============================================================================
# trace_units.py      Expected unit-boundary streams from the model
# ============================================================================

import argparse
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cell_searcher_model as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Stream names and fields per line, in the order of tests/trace/trace_monitor.sv
STREAMS = (
    ("capture",     3),
    ("product_p",   2),
    ("angle_p",     1),
    ("product_q",   2),
    ("angle_q",     1),
    ("fft256",      1),
    ("trial_peak",  3),
    ("refine",      5),
    ("combine",     3),
    ("estimate",    2),
    ("nco",         4),
    ("rotated",     4),
    ("window",      2),
    ("fft16",       1),
    ("resources",   1),
    ("broadcast",   1),
    ("correlation", 4),
    ("energy",      5),
    ("sum",         3),
    ("store",       2),
    ("peak",        4),
    ("record",      1),
)

STORE_WORDS = 4 * 256


class TraceError(Exception):
    pass


def mask(value, bits):
    return value & ((1 << bits) - 1)


def word(value):
    return model.pack_word(value)


# ----------------------------------------------------------------------------
# Stream writer
# ----------------------------------------------------------------------------
class Streams:
    def __init__(self):
        self.fields = dict(STREAMS)
        self.lines = {name: [] for name, _ in STREAMS}

    def add(self, name, label, *values):
        if len(values) != self.fields[name]:
            raise TraceError(f"{name}: {len(values)} fields, expected {self.fields[name]}")
        self.lines[name].append(" ".join(f"{value:x}" for value in values) + f" {label}")

    def write(self, folder):
        for name, _ in STREAMS:
            (folder / f"{name}.hex").write_text("".join(line + "\n" for line in self.lines[name]))

    def counts(self):
        return {name: len(lines) for name, lines in self.lines.items()}


# ----------------------------------------------------------------------------
# Values the model does not keep
# ----------------------------------------------------------------------------
def capture_words(samples, capture):
    """The 244 history words of a capture; words before sample 0 are zero."""
    words = []
    for offset in range(model.CAPTURE_LENGTH):
        index = capture.index - model.CAPTURE_LEAD + offset
        words.append(samples[index][:2] if index >= 0 else (0, 0))
    return words


def nco_states(f40, r40):
    """Phase and frequency before each window sample, and after the last."""
    phase, frequency = 0, mask(f40, 40)
    states = []
    for _ in range(model.WINDOW_LENGTH + 1):
        states.append((phase, frequency))
        phase = mask(phase + (frequency >> 8), 32)
        frequency = mask(frequency + r40, 40)
    return states


def trial_transforms(capture_samples, previous_samples):
    """The ten transforms of a decision in run order: F-1 then F for each start."""
    trials = []
    for offset in model.REFINE_ORDER:
        for samples in (previous_samples, capture_samples):
            buffer = model.npss_transform(model.npss_at(samples, offset))
            trials.append((offset, buffer, model.find_peak(buffer)))
    return trials


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------
def trace_case(folder):
    samples = model.read_samples(folder / "samples.hex")
    expects = [model.read_expect(folder / name) for name in ("expect_first.hex", "expect.hex")
               if (folder / name).exists()]
    if len(samples) != expects[-1]["length"]:
        raise TraceError(f"{folder.name}: {len(samples)} samples, expect.hex says "
                         f"{expects[-1]['length']}")

    searcher = model.CellSearcher()
    results = searcher.run(samples, [(item["start"], item["config"], item["cell_range"])
                                     for item in expects])
    streams = Streams()
    for expect, result in zip(expects, results):
        record = result.record if result.record is not None else 0
        if (record, result.end_code, result.passes) != (expect["record"], expect["end_code"],
                                                         expect["passes"]):
            raise TraceError(f"{folder.name}: the model no longer gives the record of search "
                             f"{result.number + 1}")
        trace_search(folder.name, samples, result, streams)
    return streams


def trace_search(case, samples, result, streams):
    settings = result.settings
    history = {}
    search = f"s{result.number + 1}."

    # Captures, products and angles
    for number, capture in enumerate(result.captures):
        words = capture_words(samples, capture)
        history[id(capture)] = words
        for index, value in enumerate(words):
            streams.add("capture", f"{search}c{number}.w{index}", capture.frame, capture.position, word(value))
        if capture.p is None:
            continue
        previous = result.captures[number - 1]
        if model.product(model.npss_at(words, 0), model.npss_at(history[id(previous)], 0)) != capture.p:
            raise TraceError(f"{case}: capture {number} does not give the model's P")
        streams.add("product_p", f"{search}c{number}", mask(capture.p[0], 34), mask(capture.p[1], 34))
        streams.add("angle_p", f"{search}c{number}", mask(capture.a_p, 16))
        if capture.q is not None:
            streams.add("product_q", f"{search}c{number}", mask(capture.q[0], 34), mask(capture.q[1], 34))
            streams.add("angle_q", f"{search}c{number}", mask(capture.a_q, 16))

    # Passes
    for item in result.details:
        label = f"{search}p{item.number}"
        position = result.captures.index(item.capture)
        capture_samples = history[id(item.capture)]
        previous_samples = history[id(result.captures[position - 1])]

        # Start trials
        trials = trial_transforms(capture_samples, previous_samples)
        refined = model.refine(capture_samples, previous_samples)
        if refined.offset != item.refinement.offset or refined.trials != item.refinement.trials:
            raise TraceError(f"{case}: pass {item.number} trials differ from the model's")
        if trials[-1][1] != item.fft:
            raise TraceError(f"{case}: pass {item.number} last transform differs from the model's")
        for trial, (_, buffer, peak) in enumerate(trials):
            for address, value in enumerate(buffer):
                streams.add("fft256", f"{label}.t{trial}.a{address}", word(value))
            streams.add("trial_peak", f"{label}.t{trial}", trial, peak[0], model.peak_power(peak))

        # Combination
        estimate = item.estimate
        streams.add("refine", label, mask(item.refinement.offset, 3), estimate.peak_bin,
                    word(estimate.x_minus), word(estimate.x_zero), word(estimate.x_plus))
        streams.add("combine", label, mask(estimate.delta, 16), mask(estimate.coarse, 28),
                    mask(estimate.fine, 28))
        streams.add("estimate", label, mask(estimate.f40, 40), mask(estimate.r40, 20))

        # Dechirp
        states = nco_states(estimate.f40, estimate.r40)
        for index, (raw, rotated) in enumerate(zip(item.window, item.rotated)):
            phase, frequency = states[index]
            next_phase, next_frequency = states[index + 1]
            cosine, sine = model.NCO[phase >> 24]
            re, im = raw
            if ((re * cosine + im * sine) >> 10, (im * cosine - re * sine) >> 10) != rotated:
                raise TraceError(f"{case}: pass {item.number} NCO sequence differs at {index}")
            streams.add("nco", f"{label}.n{index}", phase >> 12, mask(next_phase, 12),
                        frequency >> 20, mask(next_frequency, 20))
            streams.add("rotated", f"{label}.n{index}", mask(re, 12), mask(im, 12),
                        mask(rotated[0], 16), mask(rotated[1], 16))
            streams.add("window", f"{label}.n{index}", index, word(rotated))

        # NSSS transforms
        for address, value in enumerate(item.buffer):
            streams.add("fft16", f"{label}.a{address}", word(value))
        for index, value in enumerate(item.resources):
            streams.add("resources", f"{label}.re{index}", word(value))
            streams.add("broadcast", f"{label}.re{index}", word(value))

        # Lanes and energy store
        for entry, (c_re, c_im) in item.correlations.items():
            shift, cell = divmod(entry, model.CELLS)
            streams.add("correlation", f"{label}.e{entry}", shift, cell, mask(c_re, 33), mask(c_im, 33))
        first_pass, last_pass = item.number == 1, item.number == settings.reps
        for entry, energy in item.energies.items():
            shift, cell = divmod(entry, model.CELLS)
            streams.add("energy", f"{label}.e{entry}", shift, cell, energy, int(first_pass),
                        int(last_pass))
        for entry, total in item.sums.items():
            shift, cell = divmod(entry, model.CELLS)
            streams.add("sum", f"{label}.e{entry}", shift, cell, total)
        banks = model.energy_banks(item.table)
        for bank in range(4):
            for row in range(256):
                value = banks[bank][row]
                streams.add("store", f"{label}.b{bank}.r{row}", int(value is not None), value or 0)

        if last_pass and item.peak is not None:
            cell, shift, total = item.peak
            streams.add("peak", label, cell, shift, total, int(item.tie))

    if result.record is not None:
        streams.add("record", search.rstrip("."), result.record)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Expected unit-boundary streams of test cases.")
    parser.add_argument("--out", required=True, help="work folder, one subfolder per case")
    parser.add_argument("--cases", default=str(CASES), help="folder of the test cases")
    parser.add_argument("names", nargs="+", help="case names")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    failed = 0
    for name in arguments.names:
        source = pathlib.Path(arguments.cases) / name
        target = out / name
        try:
            streams = trace_case(source)
        except (OSError, ValueError, IndexError, TraceError, model.ModelError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        target.mkdir(parents=True, exist_ok=True)
        for file in ("samples.hex", "expect.hex", "expect_first.hex"):
            if (source / file).exists():
                shutil.copy(source / file, target / file)
        streams.write(target)
        counts = streams.counts()
        print(f"{name}: " + ", ".join(f"{key} {value}" for key, value in counts.items()))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
