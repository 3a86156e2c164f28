#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import dpd_model as model  # noqa: E402

UNITY_GAIN = 0x8000
TARGET_RMS = 5000.0


# CASE

def observation(rng, count, rms):
    """Complex Gaussian observation samples of the given rms magnitude, as 16-bit parts."""
    values = rms / math.sqrt(2.0) * (rng.normal(size=count) + 1j * rng.normal(size=count))
    re = np.clip(np.round(values.real), -32768, 32767).astype(int)
    im = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return re, im


def spread_thresholds(y_re, y_im):
    peak = max(model.magnitudes([(0, 0, int(a), int(b)) for a, b in zip(y_re, y_im)], UNITY_GAIN))
    return [(2 * k + 1) * peak // 16 for k in range(8)]


def make_case(seed, count, rms):
    """Snapshot whose transmit samples are an exact combination of the observation's features."""
    rng = np.random.default_rng(seed)
    y_re, y_im = observation(rng, count, rms)
    thresholds = spread_thresholds(y_re, y_im)

    # features of the observation alone; the transmit half does not enter them
    samples = [(0, 0, int(a), int(b)) for a, b in zip(y_re, y_im)]
    real, imag = model.feature_arrays(samples, UNITY_GAIN, thresholds)
    design = real[:, :model.FEATURES] + 1j * imag[:, :model.FEATURES]

    weights = rng.normal(size=model.FEATURES) + 1j * rng.normal(size=model.FEATURES)
    target = design @ weights
    target *= TARGET_RMS / np.sqrt(np.mean(np.abs(target) ** 2))
    x_re = np.clip(np.round(target.real), -32768, 32767).astype(int)
    x_im = np.clip(np.round(target.imag), -32768, 32767).astype(int)

    samples = [(int(a), int(b), int(c), int(d)) for a, b, c, d in zip(x_re, x_im, y_re, y_im)]
    return samples, thresholds


# RUN

def run(samples, thresholds, matrix, diag_load, rounded):
    solution = model.solve(matrix, diag_load, rounded)
    row = {"pivot": solution.pivot, "pivot_column": solution.pivot_column,
           "clamped": solution.pivot_clamped, "saturated": solution.saturated}
    if not solution.pivot:
        row.update(model.fit_error(samples, UNITY_GAIN, thresholds, diag_load, solution.coefficients))
    return row


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fit error of the pushed coefficients against float64 least squares.")
    parser.add_argument("--levels", type=float, nargs="+", default=[2000.0, 10000.0], help="observation rms")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--counts", type=int, nargs="+", default=[512, 4096], help="snapshot lengths N")
    parser.add_argument("--diag-load", type=int, default=0)
    args = parser.parse_args(argv)

    for count in args.counts:
        if count % 64 or not 64 <= count <= 4096:
            parser.error(f"N {count} is not a multiple of 64 from 64 to 4096")

    print(f"OBS_GAIN 0x{UNITY_GAIN:04x}, DIAG_LOAD {args.diag_load}, thresholds spread over the observation, "
          f"target rms {TARGET_RMS:.0f} as an exact combination of the features")
    print("fit error: residual power over target power of the pushed coefficients, against float64 least squares")
    print(f"{'N':>5} {'rms':>6} {'seed':>4} {'base (dB)':>9} {'rounded (dB)':>12} {'float64 (dB)':>12} "
          f"{'max error (LSB)':>15} {'largest |w|':>11} {'SATURATED':>9}")
    for count in args.counts:
        for rms in args.levels:
            for seed in args.seeds:
                samples, thresholds = make_case(seed, count, rms)
                matrix = model.accumulate(samples, UNITY_GAIN, thresholds)
                base = run(samples, thresholds, matrix, args.diag_load, False)
                rounded = run(samples, thresholds, matrix, args.diag_load, True)
                head = f"{count:5d} {rms:6.0f} {seed:4d}"
                if base["pivot"] or rounded["pivot"]:
                    print(f"{head} pivot error at column {base['pivot_column']} (base), "
                          f"{rounded['pivot_column']} (rounded)")
                    continue
                limited = " pivot limited" if base["clamped"] or rounded["clamped"] else ""
                print(f"{head} {base['nmse_fixed_db']:9.1f} {rounded['nmse_fixed_db']:12.1f} "
                      f"{base['nmse_float_db']:12.1f} {base['max_error_lsb']:15.0f} "
                      f"{base['largest_coefficient']:11.2f} {int(base['saturated'] or rounded['saturated']):9d}{limited}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
