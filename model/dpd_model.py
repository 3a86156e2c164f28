#!/usr/bin/env python3
import argparse
import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

# CONSTANTS

FEATURES = 48
COLUMNS = FEATURES + 1          # 48 features and the target
TAP_FEATURES = 12
TAPS = 4
CORDIC_ITERATIONS = 16
CORDIC_SCALE = 39797            # round(2^16 / K) for 16 iterations
PAIRS = 24
BANK_WORDS = 128
LEGAL_LANES = (2, 3, 4, 6)

ENTRY_BITS = 48
FACTOR_BITS = 25
COEFFICIENT_BITS = 22
ACCUMULATOR_BITS = 58
FRACTION_BITS = 18
ROOT_BITS = 24
REMAINDER_LIMIT = 1 << 26
PIVOT_LIMIT = (1 << 48) - 1

# solve schedule
START_CYCLES = 2
END_CYCLES = 2
LOAD_DRAIN = 16
CHECK_CYCLES = 1
ROOT_CYCLES = 54
SUM_DRAIN = 16
SCALE_DRAIN = 8
BACK_DRAIN = 16 + 8
ROOT_LATENCY = 26               # start in c, result registered in c + 26
RECIP_OFFSET = 27               # reciprocal starts 27 cycles after the root

MODE_ROOT = 0
MODE_RECIP = 1
MODE_NAMES = {MODE_ROOT: "sqrt", MODE_RECIP: "recip"}


# INTEGER HELPERS

def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, bits):
    """Signed saturation; returns the value and whether it changed."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# FEATURES

def apply_gain(y_re, y_im, gain):
    return (y_re * gain) >> 15, (y_im * gain) >> 15


def cordic(a, b):
    """Magnitude and unit phasor (16 fraction bits) of one scaled sample."""
    negative = a < 0
    x = 4 * (-a if negative else a)
    y = 4 * (-b if negative else b)
    u = CORDIC_SCALE
    v = 0

    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, u, v = x + (y >> i), y - (x >> i), u - (v >> i), v + (u >> i)
        else:
            x, y, u, v = x - (y >> i), y + (x >> i), u + (v >> i), v - (u >> i)

    magnitude = (x * CORDIC_SCALE) >> 18
    if a == 0 and b == 0:
        phasor = (0, 0)
    elif negative:
        phasor = (-u, -v)
    else:
        phasor = (u, v)
    return magnitude, phasor


def tap_features(samples, gain, thresholds):
    """The twelve tap-zero features F_j(n) of every sample, as (re, im) pairs."""
    history = []
    result = []

    for sample in samples:
        a, b = apply_gain(sample[2], sample[3], gain)
        magnitude, (p_re, p_im) = cordic(a, b)
        history.append(magnitude)

        row = []
        for beta in thresholds:
            segment = max(magnitude - beta, 0)
            row.append(((segment * p_re) >> 16, (segment * p_im) >> 16))
        row.append((a, b))
        for delay in (1, 2, 3):
            index = len(history) - 1 - delay
            earlier = history[index] if index >= 0 else 0
            row.append(((earlier * p_re) >> 16, (earlier * p_im) >> 16))
        result.append(row)

    return result


def feature_vectors(samples, gain, thresholds):
    """f(n) for every sample: 48 features and the target, as (re, im) pairs."""
    taps = tap_features(samples, gain, thresholds)
    vectors = []

    for n, sample in enumerate(samples):
        vector = []
        for m in range(TAPS):
            if n - m >= 0:
                vector.extend(taps[n - m])
            else:
                vector.extend([(0, 0)] * TAP_FEATURES)
        vector.append((sample[0], sample[1]))
        vectors.append(vector)

    return vectors


def feature_arrays(samples, gain, thresholds):
    vectors = feature_vectors(samples, gain, thresholds)
    real = np.array([[value[0] for value in vector] for vector in vectors], dtype=np.int64)
    imag = np.array([[value[1] for value in vector] for vector in vectors], dtype=np.int64)
    return real.reshape(-1, COLUMNS), imag.reshape(-1, COLUMNS)


# ACCUMULATION

def accumulate(samples, gain, thresholds):
    """Upper triangle R[i][j] (j >= i, i < 48) as (re, im), 48-bit wrapped; None below."""
    real, imag = feature_arrays(samples, gain, thresholds)

    # every term is below 2^35 and 4,096 of them stay below 2^47, so int64 is exact
    product_re = real.T @ real + imag.T @ imag
    product_im = real.T @ imag - imag.T @ real

    matrix = []
    for i in range(FEATURES):
        row = [None] * COLUMNS
        for j in range(i, COLUMNS):
            row[j] = (wrap(int(product_re[i, j]), ENTRY_BITS), wrap(int(product_im[i, j]), ENTRY_BITS))
        matrix.append(row)
    return matrix


# ENTRY MAP

def entry_map(lanes):
    """Placement of every (i, j) and the walk order of every lane."""
    if lanes not in LEGAL_LANES:
        raise ValueError(f"LANES must be one of {LEGAL_LANES}, not {lanes}")

    placement = {}
    walks = [[] for _ in range(lanes)]

    for pair in range(PAIRS):
        lane = pair % lanes
        for row in (pair, FEATURES - 1 - pair):
            for column in range(row, COLUMNS):
                entry = len(walks[lane])
                walks[lane].append((row, column))
                placement[(row, column)] = (lane, entry, entry // BANK_WORDS, entry % BANK_WORDS)

    return placement, walks


# ROOT AND RECIPROCAL

def _check_remainder(trial, remainder):
    if trial >= REMAINDER_LIMIT or remainder >= REMAINDER_LIMIT:
        raise AssertionError(f"remainder exceeds 26 bits (T={trial}, R={remainder})")


def root_states(mode, operand):
    """(R, Q) after the load cycle and after each of the 24 bit cycles."""
    if mode == MODE_ROOT:
        if not 0 <= operand <= PIVOT_LIMIT:
            raise ValueError(f"square root operand out of range: {operand}")
        remainder, quotient = 0, 0
    else:
        if not (1 << 23) <= operand < (1 << 24):
            raise ValueError(f"reciprocal operand needs bit 23 set: {operand}")
        remainder, quotient = 1 << 23, 0

    states = [(remainder, quotient)]
    for i in range(ROOT_BITS - 1, -1, -1):
        if mode == MODE_ROOT:
            trial = 4 * remainder + ((operand >> (2 * i)) & 3)
            divisor = 4 * quotient + 1
        else:
            trial = 2 * remainder
            divisor = operand

        if trial >= divisor:
            remainder, quotient = trial - divisor, 2 * quotient + 1
        else:
            remainder, quotient = trial, 2 * quotient

        _check_remainder(trial, remainder)
        states.append((remainder, quotient))
    return states


def isqrt_restoring(operand):
    return root_states(MODE_ROOT, operand)[-1][1]


def recip_restoring(divisor, rounded=False):
    remainder, quotient = root_states(MODE_RECIP, divisor)[-1]
    full = divisor == 1 << 23
    if full:
        return (1 << 24) - 1
    if rounded:
        guard = 1 if 2 * remainder >= divisor else 0
        return min(quotient + guard, (1 << 24) - 1)
    return quotient


def root_operation(mode, operand, rounded=False):
    if mode == MODE_ROOT:
        return isqrt_restoring(operand)
    return recip_restoring(operand, rounded)


# SCHEDULE

def column_cycles(k):
    load = (k + 1) + LOAD_DRAIN + CHECK_CYCLES
    total = (FEATURES - k) * (k + 1) + SUM_DRAIN
    scale = (FEATURES - k) + SCALE_DRAIN
    return load + ROOT_CYCLES + total + scale


def column_start(k):
    return START_CYCLES + sum(column_cycles(c) for c in range(k))


def root_start(k):
    return column_start(k) + (k + 1) + LOAD_DRAIN + CHECK_CYCLES


def back_substitution_cycles():
    return sum((FEATURES - k) + BACK_DRAIN for k in range(FEATURES))


def solve_cycles(pivot_column=None):
    if pivot_column is None:
        return column_start(FEATURES) + back_substitution_cycles() + END_CYCLES
    return root_start(pivot_column) + END_CYCLES


# SOLVER

@dataclass
class RootOperation:
    column: int
    mode: int
    start: int
    result_cycle: int
    operand: int
    result: int


@dataclass
class Solution:
    coefficients: list          # 48 (re, im), 22-bit signed, as read from COEF_I/COEF_Q
    w: list                     # 48 (re, im), 25-bit signed, 18 fraction bits
    pivot: bool
    pivot_column: int
    saturated: bool
    solve_cycles: int
    trace: list = field(default_factory=list)
    pivot_clamped: bool = False  # a pivot above 2^48 - 1 was limited before the root

    @property
    def error_bits(self):
        return (2 if self.pivot else 0) | (8 if self.saturated else 0)


def solve(matrix, diag_load, rounded=False):
    """Cholesky solve in place, in the fixed-point formats and order of the engine."""
    work = [list(row) for row in matrix]
    column = [(0, 0)] * FEATURES
    scratch = [(0, 0)] * COLUMNS
    reciprocal = [0] * FEATURES
    shift = [0] * FEATURES
    trace = []
    saturated = False
    pivot_clamped = False
    load = diag_load << 16

    def sat(value, bits):
        nonlocal saturated
        value, changed = clamp(value, bits)
        saturated |= changed
        return value

    # FACTORIZATION
    for k in range(FEATURES):
        cycle = root_start(k)

        # load and pivot
        energy = 0
        for m in range(k):
            column[m] = work[m][k]
            energy += column[m][0] ** 2 + column[m][1] ** 2
        pivot = wrap(work[k][k][0] + load - energy, ACCUMULATOR_BITS)

        if pivot <= 0:
            return Solution([(0, 0)] * FEATURES, [(0, 0)] * FEATURES, True, k,
                            saturated, solve_cycles(k), trace, pivot_clamped)

        # root and reciprocal
        operand = min(pivot, PIVOT_LIMIT)
        pivot_clamped |= operand != pivot
        root = isqrt_restoring(operand)
        trace.append(RootOperation(k, MODE_ROOT, cycle, cycle + ROOT_LATENCY, operand, root))

        shift[k] = root.bit_length()                    # h_k = 24 - s_k
        divisor = root << (ROOT_BITS - shift[k])
        reciprocal[k] = recip_restoring(divisor, rounded)
        recip_cycle = cycle + RECIP_OFFSET
        trace.append(RootOperation(k, MODE_RECIP, recip_cycle, recip_cycle + ROOT_LATENCY,
                                   divisor, reciprocal[k]))
        work[k][k] = (root, 0)

        # sum
        for j in range(k + 1, COLUMNS):
            total_re, total_im = work[k][j]
            for m in range(k):
                c_re, c_im = column[m]
                u_re, u_im = work[m][j]
                total_re -= c_re * u_re + c_im * u_im
                total_im -= c_re * u_im - c_im * u_re
            total_re = wrap(total_re, ACCUMULATOR_BITS)
            total_im = wrap(total_im, ACCUMULATOR_BITS)
            scratch[j] = (sat(total_re >> shift[k], FACTOR_BITS), sat(total_im >> shift[k], FACTOR_BITS))

        # scale
        for j in range(k + 1, COLUMNS):
            s_re, s_im = scratch[j]
            work[k][j] = (sat((s_re * reciprocal[k]) >> 23, FACTOR_BITS),
                          sat((s_im * reciprocal[k]) >> 23, FACTOR_BITS))

    # BACK SUBSTITUTION
    w = [(0, 0)] * FEATURES
    coefficients = [(0, 0)] * FEATURES
    for k in range(FEATURES - 1, -1, -1):
        z_re, z_im = work[k][FEATURES]
        total_re = z_re << FRACTION_BITS
        total_im = z_im << FRACTION_BITS
        for j in range(k + 1, FEATURES):
            u_re, u_im = work[k][j]
            c_re, c_im = column[j]
            total_re -= u_re * c_re - u_im * c_im
            total_im -= u_re * c_im + u_im * c_re
        total_re = wrap(total_re, ACCUMULATOR_BITS)
        total_im = wrap(total_im, ACCUMULATOR_BITS)

        s_re = sat(total_re >> shift[k], FACTOR_BITS)
        s_im = sat(total_im >> shift[k], FACTOR_BITS)
        w[k] = (sat((s_re * reciprocal[k]) >> 23, FACTOR_BITS),
                sat((s_im * reciprocal[k]) >> 23, FACTOR_BITS))
        column[k] = w[k]
        coefficients[k] = (sat(w[k][0], COEFFICIENT_BITS), sat(w[k][1], COEFFICIENT_BITS))

    return Solution(coefficients, w, False, 0, saturated, solve_cycles(), trace, pivot_clamped)


# FLOAT REFERENCE

def float_reference(samples, gain, thresholds, diag_load):
    """float64 least squares of the same features, with the same diagonal load."""
    real, imag = feature_arrays(samples, gain, thresholds)
    values = real.astype(np.float64) + 1j * imag.astype(np.float64)
    design = values[:, :FEATURES]
    target = values[:, FEATURES]

    load = float(diag_load) * 2.0 ** 16
    if load > 0:
        design = np.vstack([design, math.sqrt(load) * np.eye(FEATURES)])
        target = np.concatenate([target, np.zeros(FEATURES)])

    weights, _, _, _ = np.linalg.lstsq(design, target, rcond=None)
    return weights


def fit_error(samples, gain, thresholds, diag_load, coefficients):
    """Coefficient error against float64 and the fit residual (NMSE) of both."""
    reference = float_reference(samples, gain, thresholds, diag_load)
    fixed = np.array([complex(re, im) for re, im in coefficients]) / 2.0 ** FRACTION_BITS

    real, imag = feature_arrays(samples, gain, thresholds)
    values = real.astype(np.float64) + 1j * imag.astype(np.float64)
    design = values[:, :FEATURES]
    target = values[:, FEATURES]
    power = np.vdot(target, target).real

    def nmse(weights):
        residual = design @ weights - target
        return 10.0 * math.log10(np.vdot(residual, residual).real / power)

    difference = fixed - reference
    excess = design @ difference
    return {
        "max_error_lsb": float(np.max(np.abs(difference)) * 2.0 ** FRACTION_BITS),
        "relative_error": float(np.linalg.norm(difference) / np.linalg.norm(reference)),
        "largest_coefficient": float(np.max(np.abs(reference))),
        "nmse_float_db": nmse(reference),
        "nmse_fixed_db": nmse(fixed),
        "excess_db": 10.0 * math.log10(np.vdot(excess, excess).real / power),
        "condition": float(np.linalg.cond(design)),
        "reference": reference,
    }


# STIMULUS

# Memory polynomial of the power amplifier, input normalized to full scale.
# Rows are the orders 1, 3, 5 and columns the memory taps 0, 1, 2.
PA_TERMS = np.array([
    [1.0, 0.055 - 0.022j, -0.018 + 0.009j],
    [-0.16 - 0.075j, 0.030 + 0.018j, -0.010 - 0.004j],
    [0.035 + 0.012j, -0.008 - 0.005j, 0.002 + 0.001j],
])
SOURCE_LENGTH = 8192


def baseband(seed, bandwidth=0.45, rms_dbfs=-12.0):
    """Band-limited complex Gaussian signal, a stand-in for OFDM."""
    rng = np.random.default_rng(seed)
    spectrum = np.zeros(SOURCE_LENGTH, dtype=complex)
    edge = int(bandwidth * SOURCE_LENGTH / 2)
    bins = np.r_[0:edge + 1, SOURCE_LENGTH - edge:SOURCE_LENGTH]
    spectrum[bins] = rng.normal(size=bins.size) + 1j * rng.normal(size=bins.size)
    signal = np.fft.ifft(spectrum)
    rms = 32768.0 * 10.0 ** (rms_dbfs / 20.0)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def power_amplifier(x):
    u = x / 32768.0
    y = np.zeros_like(u)
    for order_index, order in enumerate((1, 3, 5)):
        basis = u * np.abs(u) ** (order - 1)
        for tap in range(PA_TERMS.shape[1]):
            delayed = np.roll(basis, tap)
            y += PA_TERMS[order_index, tap] * delayed
    return y * 32768.0


def quantize(signal):
    re = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    im = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return re, im


def stimulus(seed, count, observation_gain=1.0, noise_db=-60.0, bandwidth=0.45, rms_dbfs=-12.0):
    """Sample pairs (x.re, x.im, y.re, y.im) of a band-limited signal and its PA output."""
    if count > SOURCE_LENGTH:
        raise ValueError("stimulus is limited to the source length")
    x = baseband(seed, bandwidth, rms_dbfs)
    y = power_amplifier(x) * observation_gain

    # receiver noise relative to the observed rms, from its own stream
    rng = np.random.default_rng((seed, 1))
    noise_rms = np.sqrt(np.mean(np.abs(y) ** 2)) * 10.0 ** (noise_db / 20.0)
    y = y + noise_rms / math.sqrt(2.0) * (rng.normal(size=y.size) + 1j * rng.normal(size=y.size))

    x_re, x_im = quantize(x)
    y_re, y_im = quantize(y)
    return [(int(x_re[n]), int(x_im[n]), int(y_re[n]), int(y_im[n])) for n in range(count)]


def magnitudes(samples, gain):
    return [cordic(*apply_gain(sample[2], sample[3], gain))[0] for sample in samples]


# CASE FILES

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(prefix):
    config = read_hex(prefix + ".cfg.hex")
    if len(config) != 12:
        raise ValueError(f"{prefix}.cfg.hex holds {len(config)} words, not 12")
    count = config[11]
    packed = read_hex(prefix + ".samples.hex")
    if len(packed) != count:
        raise ValueError(f"{prefix}.samples.hex holds {len(packed)} samples, not {count}")

    samples = [tuple(wrap((word >> (16 * part)) & 0xFFFF, 16) for part in range(4)) for word in packed]
    return {
        "length": config[0],
        "gain": config[1],
        "thresholds": config[2:10],
        "diag_load": config[10],
        "count": count,
        "samples": samples,
    }


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on one case.")
    parser.add_argument("case", help="case path without suffix, e.g. tests/cases/workload_a")
    parser.add_argument("--rounded", action="store_true", help="rounded reciprocal revision")
    parser.add_argument("--trace", action="store_true", help="list every root operation")
    parser.add_argument("--diag-load", type=int, help="override DIAG_LOAD")
    args = parser.parse_args(argv)

    try:
        case = read_case(args.case)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    diag_load = case["diag_load"] if args.diag_load is None else args.diag_load
    matrix = accumulate(case["samples"], case["gain"], case["thresholds"])
    solution = solve(matrix, diag_load, args.rounded)

    print(f"case {os.path.basename(args.case)}  N {case['count']}  OBS_GAIN {case['gain']}  "
          f"DIAG_LOAD {diag_load}  revision {'rounded' if args.rounded else 'truncated'}")
    print(f"thresholds {' '.join(str(t) for t in case['thresholds'])}")
    print(f"SOLVE_CYCLES {solution.solve_cycles}  ERROR 0x{solution.error_bits:02x}  "
          f"PIVOT_COLUMN {solution.pivot_column if solution.pivot else 0}")

    if args.trace:
        for op in solution.trace:
            print(f"  column {op.column:2d} {MODE_NAMES[op.mode]:5s} start {op.start:6d} "
                  f"result {op.result_cycle:6d} operand 0x{op.operand:012x} -> 0x{op.result:06x}")

    if solution.pivot:
        return 0

    report = fit_error(case["samples"], case["gain"], case["thresholds"], diag_load, solution.coefficients)
    print(f"{'k':>3} {'COEF_I':>9} {'COEF_Q':>9} {'float re':>11} {'float im':>11}")
    for k, (re, im) in enumerate(solution.coefficients):
        ref = report["reference"][k]
        print(f"{k:3d} {re:9d} {im:9d} {ref.real * 2 ** 18:11.1f} {ref.imag * 2 ** 18:11.1f}")
    print(f"max coefficient error {report['max_error_lsb']:.1f} LSB (2^-18), "
          f"relative {report['relative_error']:.2e}, largest |w| {report['largest_coefficient']:.3f}")
    print(f"fit NMSE float64 {report['nmse_float_db']:.2f} dB, fixed point {report['nmse_fixed_db']:.2f} dB, "
          f"fixed-point excess {report['excess_db']:.1f} dB, condition {report['condition']:.3g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
