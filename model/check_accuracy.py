#!/usr/bin/env python3
# ============================================================================
# check_accuracy.py      Frequency estimation accuracy of the cell searcher
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cell_searcher_model as model  # noqa: E402
import nbiot_signal  # noqa: E402

CELL      = 271
LEAD      = 100
CAPTURE   = 146      # centre of the replica's weight within a capture


def run_point(freq_hz, rate_hz_s, snr_db, seed):
    length = LEAD + 2 * model.FRAME_LENGTH + model.WINDOW_FIRST + model.WINDOW_LENGTH + 10
    scenario = nbiot_signal.Scenario(cell_id=CELL, num_samples=length, first_frame=0, lead=LEAD,
                                     freq_hz=freq_hz, rate_hz_s=rate_hz_s, snr_db=snr_db,
                                     amplitude=300.0, seed=seed)
    signal = nbiot_signal.generate(scenario)
    searcher = model.CellSearcher()
    config = model.make_config(reps=1, parity=0, scale=6, timeout=8)
    result = searcher.run(signal.samples, [(0, config, model.make_cell_range(CELL, CELL))])[0]
    item = result.details[0]
    window = signal.frequency_at(item.window_index)
    interval = signal.frequency_at(item.capture.index - model.FRAME_LENGTH // 2 + CAPTURE)
    capture = signal.frequency_at(item.capture.index + CAPTURE)
    return item.estimate, window, interval, capture, rate_hz_s


def errors(points, kappa):
    """Worst errors of F40 and of the coarse estimate, in Hz."""
    worst_fine = worst_coarse = worst_rate = 0.0
    misses = 0
    for found, window, interval, capture, rate in points:
        result = model.combine(found.peak_bin, found.x_minus, found.x_zero, found.x_plus,
                               found.a_p, found.a_q, kappa)
        fine = model.f40_to_hz(result.f40) - window
        coarse = result.coarse * 100 / 65536 - capture
        worst_fine = max(worst_fine, abs(fine))
        worst_coarse = max(worst_coarse, abs(coarse))
        worst_rate = max(worst_rate, abs(model.r40_to_hz_s(result.r40) - rate))
        misses += abs(model.f40_to_hz(result.f40) - interval) > 50
    return worst_fine, worst_coarse, worst_rate, misses


def main():
    parser = argparse.ArgumentParser(description="Frequency error of the estimator over offset and rate.")
    parser.add_argument("--step", type=int, default=293, help="offset step in Hz")
    parser.add_argument("--limit", type=int, default=40000, help="largest offset in Hz")
    parser.add_argument("--snr", type=float, default=30.0, help="SNR in dB")
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()

    offsets = sorted(set(range(-arguments.limit, arguments.limit + 1, arguments.step)) | {0, 1000})
    rates = (0, 500, -500)

    # Sweep
    points, rows = [], []
    for rate in rates:
        for offset in offsets:
            point = run_point(float(offset), float(rate), arguments.snr, arguments.seed + 100000 + offset)
            points.append(point)
            found, window, _, capture, _ = point
            rows.append((offset, rate, found.peak_bin, found.delta,
                         model.f40_to_hz(found.f40) - window,
                         found.coarse * 100 / 65536 - capture))

    # KAPPA
    base = errors(points, model.KAPPA)
    candidates = range(500000, 1000001, 512)
    scored = [(errors(points, kappa)[1], kappa) for kappa in candidates]
    best_coarse, best_kappa = min(scored)
    best = errors(points, best_kappa)
    passing = [kappa for coarse, kappa in scored if coarse < 50.0]

    print(f"{len(offsets)} offsets from {offsets[0]} to {offsets[-1]} Hz, rates {rates} Hz/s, "
          f"SNR {arguments.snr} dB")
    print()
    print("worst offsets at the specification's KAPPA")
    print(f"{'offset Hz':>10} {'rate Hz/s':>10} {'bin':>5} {'delta':>7} {'F40 err Hz':>11} "
          f"{'coarse err Hz':>14}")
    for row in sorted(rows, key=lambda item: -abs(item[4]))[:12]:
        print(f"{row[0]:>10} {row[1]:>10} {row[2]:>5} {row[3]:>7} {row[4]:>11.1f} {row[5]:>14.1f}")
    for offset in (0, 1000):
        for row in rows:
            if row[0] == offset and row[1] == 0:
                print(f"{row[0]:>10} {row[1]:>10} {row[2]:>5} {row[3]:>7} {row[4]:>11.1f} "
                      f"{row[5]:>14.1f}")
    print()
    print(f"{'KAPPA':>8} {'F40 worst Hz':>13} {'coarse worst Hz':>16} {'rate worst Hz/s':>16} "
          f"{'misses':>7}")
    for kappa, result in ((model.KAPPA, base), (best_kappa, best)):
        print(f"{kappa:>8} {result[0]:>13.1f} {result[1]:>16.1f} {result[2]:>16.1f} {result[3]:>7}")
    if passing:
        print(f"coarse error below 50 Hz for KAPPA {passing[0]} to {passing[-1]} "
              f"({len(passing)} of {len(scored)} candidates in steps of 512)")
    else:
        print("no KAPPA in the sweep keeps the coarse error below 50 Hz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
