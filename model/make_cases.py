#!/usr/bin/env python3
# ============================================================================
# make_cases.py      Cell searcher test cases from the model
# ============================================================================

import argparse
import dataclasses
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cell_searcher_model as model  # noqa: E402
import nbiot_signal  # noqa: E402

FRAME       = model.FRAME_LENGTH
TAIL        = 300
PART_LIMIT  = 30000
CASES       = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclasses.dataclass
class Variant:
    name:        str            # written to expect_NAME.hex
    summary:     str
    reps:        int = None
    parity:      int = None
    scale:       int = None
    first_cell:  int = None
    last_cell:   int = None
    notes:       list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class Case:
    name:        str
    summary:     str
    cell:        int
    first_frame: int
    freq_hz:     int
    rate_hz_s:   int
    snr_db:      float
    reps:        int
    first_cell:  int
    last_cell:   int
    parity:      int = 0
    timeout:     int = 64
    lead:        int = 517
    amplitude:   float = 300.0
    seed:        int = 1
    missed:      tuple = ()
    strobe_count: int = None
    tail:        int = TAIL
    notes:       list = dataclasses.field(default_factory=list)
    first_search: dict = None   # parity case: settings of the earlier search
    strobe_offset: object = 0   # samples from the NPSS start to the strobe, + late,
                                # or {NPSS number: samples}
    strobe_text: str = None     # strobes line of case.txt for a moving strobe
    scale:       int = None     # SCALE, None to choose it from the true correlation
    truth:       bool = False   # write truth.hex with the true cell and timing
    variants:    tuple = ()     # further searches on the stream, each after a core reset


def generation_length(case):
    return case.lead + (2 * case.reps + 8) * FRAME


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
MISSED_NOTES = [
    "The strobe of block frame 3 is missing. The capture of frame 4 then does not",
    "follow the previous capture by one frame, so P(4) is not formed and the chain",
    "breaks. P(5) is formed without a P(4) before it, so Q(5) is not formed, and",
    "Q(6) is the first new second product. One NSSS (frame 4) is skipped. The",
    "NSSS of frames 2, 6, 8 and 10 are taken with rotation index 0, 2, 3 and 0,",
    "and the record timing is the shift of the NSSS of frame 2.",
]

PARITY_NOTES = [
    "The first search selects the odd block frames, whose subframe 9 carries no",
    "NSSS. It takes frame 3 and ends with code 0 and a weak metric",
    "(expect_first.hex). The second search is started without a reset, between",
    "the end of the first search and the strobe of frame 4, and selects the even",
    "frames. Its captures begin at frame 4, so it takes the NSSS of frames 6",
    "and 8 (expect.hex).",
]

# Strobe error cases (review finding RV-4). One stream, one cell, one SCALE;
# only the strobe moves. Late means that the strobe comes after the first
# sample of the NPSS subframe, early that it comes before it.
STROBE_RANGE  = 2              # whole samples either way the strobe may be off
STROBE_SCALE  = 5              # SCALE of strobe_exact, used by every strobe case
STROBE_CASES  = (("strobe_exact", 0), ("strobe_early1", -1), ("strobe_early2", -2),
                 ("strobe_late1", 1), ("strobe_late2", 2), ("strobe_early3", -3))
STROBE_COUNT  = 16             # NPSS numbers covered by a moving strobe


def moving_strobe(first, later, single=None):
    offsets = {number: later for number in range(STROBE_COUNT)}
    offsets[0] = first
    offsets.update(single or {})
    return offsets


# Moving strobes (change review CR-2 and CR-3)
MOVING_CASES = (
    ("strobe_step_late", "Weak cell, strobe exact once and then one sample late",
     moving_strobe(0, 1), "first exact, every later one 1 sample after the NPSS start", [
         "The first strobe marks the first sample of the NPSS subframe and aligns the",
         "frame counter. Every later strobe comes one sample late and so lies at frame",
         "position 1. The capture of frame 1 is not consecutive to that of frame 0,",
         "so Q(2) is not formed. Frame 3 has the odd parity, and the NSSS of frame 4",
         "is taken with start -1. Its window is placed from the strobe of frame 4,",
         "not from the frame counter (change review CR-2).",
     ]),
    ("strobe_step_early", "Weak cell, strobe one sample late once and then exact",
     moving_strobe(1, 0), "first 1 sample after the NPSS start, every later one exact", [
         "The first strobe comes one sample late and aligns the frame counter, so every",
         "later strobe lies at frame position 2399 and belongs to the frame that",
         "begins one sample later. The capture of frame 1 is not consecutive to that",
         "of frame 0, whose strobe lies at position 0, so Q(2) is not formed. Frame",
         "3 has the odd parity, and the NSSS of frame 4 is taken with start 0",
         "(change review CR-3).",
     ]),
    ("strobe_single_early", "Weak cell, one strobe one sample early",
     moving_strobe(0, 0, {2: -1}), "exact, except that of frame 2, 1 sample before the NPSS start", [
         "Every strobe marks the first sample of the NPSS subframe except that of",
         "frame 2, which comes one sample early and lies at position 2399 of frame 1.",
         "The capture of frame 2 is not consecutive to either neighbour, so the",
         "chain starts again with frames 3 and 4, and the NSSS of frame 6 is taken",
         "(change review CR-3).",
     ]),
)


def strobe_offsets(case):
    if isinstance(case.strobe_offset, dict):
        return list(case.strobe_offset.values())
    return [case.strobe_offset]


def strobe_required(case):
    """True cell required: every strobe within the range of the specification."""
    return all(abs(offset) <= STROBE_RANGE for offset in strobe_offsets(case))


def strobe_notes(offset):
    if offset == 0:
        where = "The strobe marks the first sample of each NPSS subframe."
    else:
        where = (f"The strobe comes {abs(offset)} sample{'s' if abs(offset) > 1 else ''} "
                 f"{'before' if offset < 0 else 'after'} the first sample of each NPSS subframe.")
    lines = [
        where,
        "The stream, the cell and SCALE are those of strobe_exact; only the strobe",
        "moves (review finding RV-4). The cell is weak: -6 dB SNR, one repetition.",
    ]
    if abs(offset) <= STROBE_RANGE:
        lines += [
            f"The strobe lies within the {STROBE_RANGE} samples either way that the",
            "specification allows, so the record must give the true cell and timing",
            "(truth.hex word 3 is 1).",
        ]
    else:
        lines += [
            f"The strobe lies outside the {STROBE_RANGE} samples either way that the",
            "specification allows. The record is checked against the model only",
            "(truth.hex word 3 is 0); the true cell is not required.",
        ]
    return lines


NOISE_VARIANT = Variant(
    "noise", "Odd frames without NSSS over the full range, near ties",
    reps=1, parity=1, scale=5, first_cell=0, last_cell=503, notes=[
        "The search takes frame 3, whose subframe 9 carries no NSSS, so every sum",
        "is noise. SCALE 5 leaves the sums small, and a later hypothesis of the",
        "pass comes within 64 of the largest sum without reaching it, so the",
        "comparison of the peak picker is decided by the low bits. The testbench",
        "writes CTRL.STOP while the pass runs, which must not change the end.",
    ])

TIMEOUT_NOTES = [
    "Strobes are given for block frames 0 to 2 only. The NSSS of frame 2 is",
    "taken and its pass ends, and no capture follows, so the search ends with",
    "code 2 once 4 x 2400 samples have been accepted after that pass. The model",
    "places the pass end at the last window sample, and the file runs 4,000",
    "samples beyond the model's timeout so that the end still lies inside the",
    "file when the pass ends later.",
]


def case_list():
    cases = [
        Case("workload", "Full cell range, two repetitions, offset and negative rate",
             cell=271, first_frame=40, freq_hz=3217, rate_hz_s=-350, snr_db=3.0, reps=2,
             first_cell=0, last_cell=503, seed=21),
        Case("reps4", "Four repetitions, first NSSS with shift 0",
             cell=101, first_frame=22, freq_hz=-5830, rate_hz_s=120, snr_db=0.0, reps=4,
             first_cell=97, last_cell=112, seed=22),
        Case("reps16", "Sixteen repetitions over eight cells",
             cell=403, first_frame=36, freq_hz=11530, rate_hz_s=-200, snr_db=0.0, reps=16,
             first_cell=400, last_cell=407, amplitude=340.0, seed=23),
        Case("freq1000", "Offset of exactly 1,000 Hz, one repetition",
             cell=361, first_frame=8, freq_hz=1000, rate_hz_s=0, snr_db=10.0, reps=1,
             first_cell=360, last_cell=371, amplitude=150.0, seed=24),
        Case("missed_strobe", "Missing strobe after the first NSSS, four repetitions",
             cell=333, first_frame=0, freq_hz=-2719, rate_hz_s=250, snr_db=3.0, reps=4,
             first_cell=333, last_cell=344, seed=25, missed=(3,),
             notes=MISSED_NOTES),
        Case("parity", "Wrong frame parity, then a second search with the right parity",
             cell=47, first_frame=60, freq_hz=8642, rate_hz_s=-90, snr_db=3.0, reps=2,
             first_cell=46, last_cell=61, seed=26,
             first_search={"reps": 1, "parity": 1}, notes=PARITY_NOTES,
             variants=(NOISE_VARIANT,)),
        Case("rate_first", "Rate of +500 Hz/s, one repetition",
             cell=118, first_frame=14, freq_hz=7411, rate_hz_s=500, snr_db=10.0, reps=1,
             first_cell=112, last_cell=123, amplitude=520.0, seed=27),
        Case("timeout", "Strobes stop after three frames, timeout of four frames",
             cell=452, first_frame=2, freq_hz=-1234, rate_hz_s=0, snr_db=3.0, reps=2,
             first_cell=448, last_cell=455, timeout=4, seed=28, strobe_count=3,
             tail=4000, notes=TIMEOUT_NOTES),
        Case("shift2", "First NSSS with shift 2, two repetitions",
             cell=166, first_frame=10, freq_hz=-12919, rate_hz_s=80, snr_db=3.0, reps=2,
             first_cell=160, last_cell=175, seed=29),
        Case("lane2_row2", "True cell on the third lane with Hadamard row 63",
             cell=290, first_frame=30, freq_hz=-4480, rate_hz_s=-150, snr_db=6.0, reps=1,
             first_cell=288, last_cell=299, seed=30),
        Case("lane2_row0", "True cell on the third lane with Hadamard row 0",
             cell=80, first_frame=50, freq_hz=2650, rate_hz_s=210, snr_db=6.0, reps=1,
             first_cell=78, last_cell=89, seed=31),
    ]
    for name, offset in STROBE_CASES:
        if offset == 0:
            summary = "Weak cell, strobe on the first NPSS sample"
        else:
            summary = (f"Weak cell, strobe {abs(offset)} sample{'s' if abs(offset) > 1 else ''} "
                       f"{'early' if offset < 0 else 'late'}"
                       + ("" if abs(offset) <= STROBE_RANGE else ", outside the range"))
        cases.append(Case(name, summary, cell=215, first_frame=20, freq_hz=4100, rate_hz_s=-120,
                          snr_db=-6.0, reps=1, first_cell=213, last_cell=224, seed=45, amplitude=200.0,
                          strobe_offset=offset, scale=STROBE_SCALE, truth=True,
                          notes=strobe_notes(offset)))
    for name, summary, offsets, text, notes in MOVING_CASES:
        cases.append(Case(name, summary, cell=215, first_frame=20, freq_hz=4100, rate_hz_s=-120,
                          snr_db=-6.0, reps=1, first_cell=213, last_cell=224, seed=45, amplitude=200.0,
                          strobe_offset=offsets, strobe_text=text, scale=STROBE_SCALE, truth=True,
                          notes=notes))
    return {case.name: case for case in cases}


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def settings_of(case, scale, reps=None, parity=None):
    config = model.make_config(reps=reps or case.reps,
                               parity=case.parity if parity is None else parity,
                               scale=scale, timeout=case.timeout)
    return config, model.make_cell_range(case.first_cell, case.last_cell)


def starts_of(case, scale):
    config, cell_range = settings_of(case, scale)
    if case.first_search is None:
        return [(0, config, cell_range)]
    first_config, _ = settings_of(case, scale, **case.first_search)

    # Start the second search after the first has ended and before the strobe of frame 4
    second = case.lead + 3 * FRAME + 2300
    return [(0, first_config, cell_range), (second, config, cell_range)]


def variant_settings(case, variant, scale):
    config = model.make_config(reps=variant.reps or case.reps,
                               parity=case.parity if variant.parity is None else variant.parity,
                               scale=scale if variant.scale is None else variant.scale,
                               timeout=case.timeout)
    first = case.first_cell if variant.first_cell is None else variant.first_cell
    last = case.last_cell if variant.last_cell is None else variant.last_cell
    return config, model.make_cell_range(first, last)


def simulate_variant(case, variant, signal, scale):
    config, cell_range = variant_settings(case, variant, scale)
    return model.CellSearcher().run(signal.samples, [(0, config, cell_range)])[0]


def simulate(case, signal, scale):
    searcher = model.CellSearcher()
    return searcher.run(signal.samples, starts_of(case, scale))


def first_taken(signal, result):
    """NPSS number of the first NSSS taken."""
    capture = result.details[0].capture
    return min(range(len(signal.npss_starts)),
               key=lambda item: abs(signal.npss_starts[item] - capture.index))


def true_shift(signal, result):
    """NSSS shift of the radio frame of the first NSSS taken."""
    if not result.details:
        return None
    return nbiot_signal.nsss_shift(signal.radio_frames[first_taken(signal, result)])


def choose_scale(case, signal):
    """Smallest SCALE that keeps the true correlation parts below PART_LIMIT."""
    if case.scale is not None:
        return case.scale
    result = simulate(case, signal, 0)[-1]
    shift = true_shift(signal, result)
    entry = model.CELLS * shift + case.cell
    largest = max(max(abs(part) for part in item.correlations[entry]) for item in result.details)
    scale = 0
    while largest >> scale > PART_LIMIT:
        scale += 1
    return scale


def hex_word(value):
    return f"{value & 0xFFFFFFFFFFFFFFFF:016x}"


def expect_lines(config, cell_range, length, result, case):
    record = result.record if result.record is not None else 0
    words = [config, cell_range, length, record, result.end_code, result.passes, result.start,
             case.freq_hz, case.rate_hz_s]
    return "".join(hex_word(word) + "\n" for word in words)


def truth_lines(case, signal, result):
    """True cell, true timing, strobe offset of the first NSSS taken, true cell required."""
    shift = true_shift(signal, result)
    offset = case.strobe_offset
    if isinstance(offset, dict):
        offset = offset.get(first_taken(signal, result), 0) if result.details else 0
    words = [case.cell, -1 if shift is None else shift, offset, int(strobe_required(case))]
    return "".join(hex_word(word) + "\n" for word in words)


def sample_word(sample):
    re, im, strobe = sample
    return f"{(strobe << 24) | ((re & 0xFFF) << 12) | (im & 0xFFF):07x}"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_case(case, signal, results):
    problems = []
    final = results[-1]
    fields = model.decode_record(final.record) if final.record is not None else None
    shift = true_shift(signal, final)

    def expect(condition, text):
        if not condition:
            problems.append(text)

    expect(signal.clipped == 0, f"{signal.clipped} samples clipped")
    expect(len(signal.samples) < 200000, "case longer than 200,000 samples")
    for result in results:
        expect(result.end_code is not None, f"search {result.number} did not end")
    if case.truth:
        return problems + check_strobe_case(case, signal, final)
    if case.name == "timeout":
        expect(final.end_code == model.END_TIMEOUT, "timeout case did not end with code 2")
        expect(final.record is None, "timeout case loaded a record")
        expect(final.passes == 1, "timeout case did not end after one pass")
        return problems
    expect(final.end_code == model.END_FOUND, "search did not end with code 0")
    expect(final.passes == case.reps, "pass count differs from REPS")
    expect(fields["cell"] == case.cell, f"record cell {fields['cell']} is not {case.cell}")
    expect(fields["timing"] == shift, f"record timing {fields['timing']} is not {shift}")
    expect(fields["tie"] == 0, "record peak is tied")
    entry = model.CELLS * shift + case.cell
    total = sum(item.energies[entry] for item in final.details)
    expect(fields["metric"] == total, "metric is not the sum of the true energies")
    for item in final.details:
        re, im = item.correlations[entry]
        scale = final.settings.scale
        expect(max(abs(re), abs(im)) >> scale <= 32767, "true correlation saturates")
    if case.name == "reps4":
        expect(shift == 0, "first NSSS shift is not 0")
    if case.name == "shift2":
        expect(shift == 2, "first NSSS shift is not 2")
    if case.name.startswith("lane2_row"):
        expect(case.cell // 126 == int(case.name[-1]), "true cell uses another Hadamard row")
        expect((case.cell - case.first_cell) % 3 == 2, "true cell is not on the third lane")
    if case.name == "freq1000":
        expect(abs(fields["freq_hz"] - 1000.0) < 20.0, "record frequency is not near 1,000 Hz")
    if case.name == "rate_first":
        expect(abs(fields["rate_hz_s"] - 500.0) < 60.0, "record rate is not near 500 Hz/s")
    frames = [(item.frame, item.rotation) for item in final.details]
    if case.name == "missed_strobe":
        expect(frames == [(2, 0), (6, 2), (8, 3), (10, 0)],
               f"NSSS frames {frames} differ from the notes")
    if case.name == "parity":
        expect(frames == [(6, 0), (8, 1)], f"NSSS frames {frames} differ from the notes")
        expect([item.frame for item in results[0].details] == [3],
               "first search did not take frame 3")
        first = results[0]
        expect(first.end_code == model.END_FOUND and first.passes == 1,
               "first search did not end with code 0 after one pass")
        weak = model.decode_record(first.record)["metric"]
        strong = final.details[0].energies[entry]
        expect(weak * 4 < strong, "first search metric is not weak")
    return problems


def update_order(settings):
    return [model.CELLS * shift + cell for shift in range(4)
            for cell in range(settings.first_cell, settings.last_cell + 1)]


def check_variant(variant, result):
    if result.end_code != model.END_FOUND or result.record is None:
        return [f"variant {variant.name} did not end with code 0"]
    problems = []
    fields = model.decode_record(result.record)
    entry = model.CELLS * fields["timing"] + fields["cell"]
    last = result.details[-1]
    if variant is NOISE_VARIANT:
        order = update_order(result.settings)
        later = order[order.index(entry) + 1:]
        best = fields["metric"]
        if not any(best - 64 < last.sums[item] < best for item in later):
            problems.append("no later sum comes within 64 of the largest")
    return problems


def check_strobe_case(case, signal, final):
    problems = []
    fields = model.decode_record(final.record) if final.record is not None else None
    shift = true_shift(signal, final)
    if final.end_code != model.END_FOUND or final.passes != case.reps or fields is None:
        return ["strobe case did not end with code 0 after REPS passes"]
    found = fields["cell"] == case.cell and fields["timing"] == shift
    if strobe_required(case):
        if not found:
            problems.append(f"record cell {fields['cell']} timing {fields['timing']} is not "
                            f"{case.cell} and {shift}")
        entry = model.CELLS * shift + case.cell
        if fields["metric"] != sum(item.energies[entry] for item in final.details):
            problems.append("metric is not the sum of the true energies")
    elif found:
        problems.append(f"the model finds the cell with the strobe {case.strobe_offset} samples "
                        "off, so the case does not show the strobe error")
    if case.name in ("strobe_step_late", "strobe_step_early"):
        frames = [item.frame for item in final.details]
        if frames != [4]:
            problems.append(f"NSSS frames {frames} differ from the notes")
    if case.name == "strobe_single_early":
        frames = [item.frame for item in final.details]
        if frames != [6]:
            problems.append(f"NSSS frames {frames} differ from the notes")
    if fields["tie"]:
        problems.append("record peak is tied")
    return problems


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def describe_result(result):
    if result.record is None:
        return "no record"
    fields = model.decode_record(result.record)
    return (f"cell {fields['cell']}, timing {fields['timing']}, freq {fields['freq']} "
            f"({fields['freq_hz']:.1f} Hz), rate {fields['rate']} ({fields['rate_hz_s']:.1f} Hz/s), "
            f"metric {fields['metric']}, tie {fields['tie']}")


def case_text(case, signal, results, scale, variants=()):
    starts = starts_of(case, scale)
    lines = [
        f"Case {case.name}: {case.summary}.",
        "Generated by model/make_cases.py.",
        "",
        "Signal",
        f"  cell ID                {case.cell}",
        f"  samples                {len(signal.samples)}",
        f"  first NPSS subframe    sample {case.lead}, radio frame {case.first_frame}",
        f"  frequency offset       {case.freq_hz} Hz at sample 0",
        f"  Doppler rate           {case.rate_hz_s} Hz/s",
        f"  SNR                    {case.snr_db} dB in the 240 kHz sample band",
        f"  amplitude              {case.amplitude} LSB RMS before noise",
        f"  noise seed             {case.seed}",
        f"  strobes                {case.strobe_text}"
        if case.strobe_text else
        f"  strobes                first sample of each NPSS subframe"
        if case.strobe_offset == 0 else
        f"  strobes                {abs(case.strobe_offset)} sample"
        f"{'s' if abs(case.strobe_offset) > 1 else ''} "
        f"{'before' if case.strobe_offset < 0 else 'after'} the first sample of each NPSS "
        "subframe",
    ]
    if case.missed:
        lines.append(f"  missing strobes        NPSS number {', '.join(map(str, case.missed))} "
                     "(0 is the first in the stream)")
    if case.strobe_count is not None:
        lines.append(f"  strobe count           {case.strobe_count}, none after")
    lines.append("")
    for number, ((start, config, cell_range), result) in enumerate(zip(starts, results)):
        settings = model.Settings(config, cell_range)
        title = "Search" if len(results) == 1 else f"Search {number + 1}"
        lines += [
            title,
            f"  start sample           {start}",
            f"  CONFIG                 0x{config:08x} (REPS {settings.reps}, PARITY "
            f"{settings.parity}, SCALE {settings.scale}, TIMEOUT {settings.timeout})",
            f"  CELL_RANGE             0x{cell_range:08x} ({settings.first_cell} to "
            f"{settings.last_cell})",
            f"  end code               {result.end_code}",
            f"  passes                 {result.passes}",
            f"  record                 " + (f"0x{result.record:016x}" if result.record is not None
                                            else "none"),
            f"  decoded                {describe_result(result)}",
            f"  NSSS frames            " + (", ".join(f"{item.frame} (r {item.rotation})"
                                                      for item in result.details) or "none"),
            "",
        ]
    final = results[-1]
    shift = true_shift(signal, final)
    if shift is not None:
        entry = model.CELLS * shift + case.cell
        largest = max(max(abs(part) for part in item.correlations[entry]) >> scale
                      for item in final.details)
        lines += [
            "True hypothesis" + ("" if len(results) == 1 else f" of search {len(results)}"),
            f"  shift                  {shift}",
            f"  energy entry           {entry}",
            f"  energies per pass      " + ", ".join(str(item.energies[entry])
                                                    for item in final.details),
            f"  largest part after     {largest} (SCALE {scale})",
            "",
        ]
    if case.notes:
        lines += case.notes + [""]
    for variant, result in variants:
        settings = result.settings
        lines += [
            f"Search {variant.name} (expect_{variant.name}.hex): {variant.summary}",
            f"  start sample           {result.start}, after a core reset",
            f"  CONFIG                 0x{settings.config:08x} (REPS {settings.reps}, PARITY "
            f"{settings.parity}, SCALE {settings.scale}, TIMEOUT {settings.timeout})",
            f"  CELL_RANGE             0x{settings.cell_range:08x} ({settings.first_cell} to "
            f"{settings.last_cell})",
            f"  end code               {result.end_code}",
            f"  passes                 {result.passes}",
            f"  record                 " + (f"0x{result.record:016x}" if result.record is not None
                                            else "none"),
            f"  decoded                {describe_result(result)}",
            f"  NSSS frames            " + (", ".join(f"{item.frame} (r {item.rotation})"
                                                      for item in result.details) or "none"),
            "",
        ] + variant.notes + [""]
    return "\n".join(lines)


def complex_text(value):
    return "-" if value is None else f"({value[0]}, {value[1]})"


def trace_text(case, signal, results):
    lines = [f"Trace of case {case.name}, generated by model/make_cases.py.", ""]
    for result in results:
        lines.append(f"Search {result.number + 1}, start sample {result.start}, "
                     f"end code {result.end_code} at sample {result.end_index}, "
                     f"passes {result.passes}")
        lines.append("")
        lines.append(f"  {'sample':>7} {'frame':>5} {'bank':>4} {'P':>26} {'A_P':>7} "
                     f"{'Q':>24} {'A_Q':>7} {'taken':>5}")
        for capture in result.captures:
            lines.append(f"  {capture.index:>7} {capture.frame:>5} {capture.bank:>4} "
                         f"{complex_text(capture.p):>26} "
                         f"{'-' if capture.a_p is None else capture.a_p:>7} "
                         f"{complex_text(capture.q):>24} "
                         f"{'-' if capture.a_q is None else capture.a_q:>7} "
                         f"{'yes' if capture.taken else 'no':>5}")
        lines.append("")
        for item in result.details:
            found = item.estimate
            truth = signal.frequency_at(item.window_index)
            lines += [
                f"  Pass {item.number}: frame {item.frame}, r {item.rotation}, window at sample "
                f"{item.window_index}",
            ]
            if case.truth:
                refinement = item.refinement
                lines += [f"    offset {offset:+d}     F-1 bin {older_bin:3} power {older:>6}, "
                          f"F bin {peak_bin:3} power {power:>6}, sum {total}"
                          for offset, older_bin, older, peak_bin, power, total in refinement.trials]
                lines.append(f"    NPSS start    strobe {refinement.offset:+d}, window from strobe "
                             f"position {item.capture.position} + "
                             f"{model.WINDOW_FIRST + refinement.offset}")
            lines += [
                f"    peak bin      {found.peak_bin}",
                f"    X[b-1]        {complex_text(found.x_minus)}",
                f"    X[b]          {complex_text(found.x_zero)}",
                f"    X[b+1]        {complex_text(found.x_plus)}",
                f"    delta         {found.delta}",
                f"    Tc            {found.coarse} ({found.coarse * 100 / 65536:.1f} Hz)",
                f"    T             {found.fine} ({found.fine * 100 / 65536:.1f} Hz)",
                f"    F40           {found.f40} ({model.f40_to_hz(found.f40):.1f} Hz, "
                f"true {truth:.1f} Hz at the window)",
                f"    R40           {found.r40} ({model.r40_to_hz_s(found.r40):.1f} Hz/s)",
                f"    pass peak     cell {item.peak[0]}, shift {item.peak[1]}, sum {item.peak[2]}"
                if item.peak else "    pass peak     none",
            ]
            shift = true_shift(signal, result)
            if shift is not None and 0 <= case.cell - result.settings.first_cell \
                    and case.cell <= result.settings.last_cell:
                entry = model.CELLS * shift + case.cell
                lines.append(f"    true entry    {entry}: C {complex_text(item.correlations[entry])}, "
                             f"E {item.energies[entry]}, sum {item.sums[entry]}")
            lines.append("")
        lines.append(f"  Record: {describe_result(result)}")
        lines.append("")
    return "\n".join(lines)


def readme_text():
    rule = ".. " + "=" * 75
    return f"""\
{rule}
.. README.rst      Layout of the cell searcher test cases
{rule}

##########
Test cases
##########

Every folder holds one scenario for the cell searcher testbench. The files are
generated by ``model/make_cases.py`` from the bit-accurate model, and a case is
changed by changing the generator and running it again.

1 Files
=======

The files of a case are listed below.

================  ==========================================================
File              Contents
================  ==========================================================
samples.hex       one sample per line, 7 hex digits: bit 24 strobe, bits
                  23:12 I, bits 11:0 Q (12-bit two's complement each)
expect.hex        expected results of the search, 64-bit words in hex
expect_first.hex  as expect.hex, for the earlier search of the parity case
expect_NAME.hex   as expect.hex, for a further search on the same stream,
                  started after a core reset
truth.hex         strobe cases only: true cell, true timing, strobe offset
                  of the first NSSS taken in samples (positive when late),
                  1 when the true cell is required (64-bit words in hex)
case.txt          scenario parameters and the decoded expected record
trace.txt         intermediate values of the model for debugging
================  ==========================================================

The words of ``expect.hex`` are given in the following table.

====  ======================================================================
Word  Meaning
====  ======================================================================
0     CONFIG value
1     CELL_RANGE value
2     number of samples in samples.hex
3     expected record (res_data), 0 when no record is expected
4     expected end code
5     expected number of passes
6     sample index at which the search is started
7     frequency offset in Hz at sample 0, signed
8     Doppler rate in Hz/s, signed
====  ======================================================================

2 Running a case
================

The testbench holds the sample stream, writes CONFIG and CELL_RANGE and
starts the search, and then sends the sample with the index of word 6. Every
sample of the file must be delivered, because the timeout counts accepted
samples. The search must end with the expected end code, number of passes and
record. A search that ends with a record may end after the last sample.

In the parity case the first search is started at sample 0 and the second at
the index given in ``expect.hex``. The stream is held at that index until the
first search has ended, because a start is ignored while a search runs.

A further search of ``expect_NAME.hex`` runs on the same stream after a core
reset, which aligns the frame counter again at the first strobe. The
variants are listed below.

{variant_table()}

The model runs a case folder with::

   python3 model/cell_searcher_model.py tests/cases/NAME

and the cases are written again with ``python3 model/make_cases.py``.

3 Cases
=======

The cases are listed below.

{case_table()}
"""


def variant_table():
    rows = [(f"{name}/expect_{variant.name}.hex", variant.summary)
            for name, case in case_list().items() for variant in case.variants]
    width = max(len("File"), max(len(name) for name, _ in rows))
    rule = "=" * width + "  " + "=" * max(len(summary) for _, summary in rows)
    lines = [rule, f"{'File':{width}}  Search", rule]
    lines += [f"{name:{width}}  {summary}" for name, summary in rows]
    lines.append(rule)
    return "\n".join(lines)


def case_table():
    rows = [(name, case.summary) for name, case in case_list().items()]
    width = max(len("Case"), max(len(name) for name, _ in rows))
    rule = "=" * width + "  " + "=" * max(len(summary) for _, summary in rows)
    lines = [rule, f"{'Case':{width}}  Scenario", rule]
    lines += [f"{name:{width}}  {summary}" for name, summary in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_case(case, directory):
    signal = nbiot_signal.generate(nbiot_signal.Scenario(
        cell_id=case.cell, num_samples=generation_length(case), first_frame=case.first_frame,
        lead=case.lead, freq_hz=float(case.freq_hz), rate_hz_s=float(case.rate_hz_s),
        snr_db=case.snr_db, amplitude=case.amplitude, seed=case.seed, missed=case.missed,
        strobe_count=case.strobe_count, strobe_offset=case.strobe_offset))
    scale = choose_scale(case, signal)

    # Cut the stream a tail after the last end
    results = simulate(case, signal, scale)
    if all(item.end_index is not None for item in results):
        signal.samples = signal.samples[:results[-1].end_index + 1 + case.tail]
    full = [(item.record, item.end_code, item.passes) for item in results]
    results = simulate(case, signal, scale)
    if full != [(item.record, item.end_code, item.passes) for item in results]:
        raise RuntimeError(f"case {case.name} changes when the stream is cut")
    problems = check_case(case, signal, results)

    directory.mkdir(parents=True, exist_ok=True)
    (directory / "samples.hex").write_text("".join(sample_word(item) + "\n"
                                                   for item in signal.samples))
    starts = starts_of(case, scale)
    for (_, config, cell_range), result, name in zip(
            starts[::-1], results[::-1], ("expect.hex", "expect_first.hex")):
        (directory / name).write_text(
            expect_lines(config, cell_range, len(signal.samples), result, case))
    if case.truth:
        (directory / "truth.hex").write_text(truth_lines(case, signal, results[-1]))
    variants = []
    for variant in case.variants:
        result = simulate_variant(case, variant, signal, scale)
        config, cell_range = variant_settings(case, variant, scale)
        (directory / f"expect_{variant.name}.hex").write_text(
            expect_lines(config, cell_range, len(signal.samples), result, case))
        problems += check_variant(variant, result)
        variants.append((variant, result))
    (directory / "case.txt").write_text(case_text(case, signal, results, scale, variants))
    (directory / "trace.txt").write_text(trace_text(case, signal, results))
    return results + [result for _, result in variants], problems


def main():
    cases = case_list()
    parser = argparse.ArgumentParser(description="Write the cell searcher test cases.")
    parser.add_argument("names", nargs="*", help=f"cases to write ({', '.join(cases)})")
    parser.add_argument("--out", default=str(CASES), help="folder of the cases")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    failed = 0
    for name in arguments.names or cases:
        results, problems = write_case(cases[name], out / name)
        print(f"{name:20} " + "; ".join(f"end {item.end_code} passes {item.passes} "
                                          f"{describe_result(item)}" for item in results))
        for problem in problems:
            print(f"{'':20} FAIL {problem}")
        failed += bool(problems)
    (out / "README.rst").write_text(readme_text())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
