import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpd_model as model  # noqa: E402
import gen_cases  # noqa: E402

# Bounds of the fixed-point solve against float64 least squares with the same
# diagonal load, over the sweep in test_against_float_least_squares (THRESHOLD0
# above zero). That sweep gave at most 0.154 relative coefficient error and an
# excess residual of -57.2 dB below the target power, both at DIAG_LOAD 4 and
# N = 128.
RELATIVE_ERROR_BOUND = 0.2
EXCESS_BOUND_DB = -55.0


def sqrt_operands():
    rng = random.Random(11)
    operands = [0, 1, 2, 3, 4, (1 << 48) - 1, (1 << 48) - 2, 1 << 47]
    for root in (1, 2, 3, 1 << 12, (1 << 16) + 1, (1 << 24) - 1):
        operands += [root * root - 1, root * root, root * root + 1]
    operands += [rng.getrandbits(48) for _ in range(2000)]
    operands += [rng.getrandbits(rng.randint(1, 48)) for _ in range(2000)]
    return [x for x in operands if 0 <= x < 1 << 48]


def reciprocal_operands():
    rng = random.Random(12)
    operands = [1 << 23, (1 << 23) + 1, (1 << 24) - 1, (1 << 24) - 2, 3 << 22]
    return operands + [rng.randrange(1 << 23, 1 << 24) for _ in range(4000)]


# ROOT UNIT

def test_square_root_matches_integer_root():
    for operand in sqrt_operands():
        assert model.isqrt_restoring(operand) == math.isqrt(operand), operand


def test_reciprocal_truncated():
    for divisor in reciprocal_operands():
        expected = (1 << 24) - 1 if divisor == 1 << 23 else (1 << 47) // divisor
        assert model.recip_restoring(divisor) == expected, divisor


def test_reciprocal_rounded():
    for divisor in reciprocal_operands():
        nearest = ((1 << 48) + divisor) // (2 * divisor)     # floor(2^47 / D + 1/2)
        assert model.recip_restoring(divisor, rounded=True) == min(nearest, (1 << 24) - 1), divisor


def test_reciprocal_rounding_changes_results():
    changed = sum(model.recip_restoring(d, True) != model.recip_restoring(d) for d in reciprocal_operands())
    assert 1000 < changed < 3000


def test_remainder_bound():
    for mode, operand in [(0, x) for x in sqrt_operands()[:500]] + [(1, d) for d in reciprocal_operands()[:500]]:
        for remainder, quotient in model.root_states(mode, operand):
            assert remainder < 1 << 26 and quotient < 1 << 24

    try:
        model._check_remainder(1 << 26, 0)
    except AssertionError:
        pass
    else:
        raise AssertionError("remainder check accepted 2^26")


def test_root_operand_range():
    for mode, operand in ((0, 1 << 48), (0, -1), (1, (1 << 23) - 1), (1, 1 << 24), (1, 0)):
        try:
            model.root_states(mode, operand)
        except ValueError:
            continue
        raise AssertionError(f"mode {mode} accepted operand {operand}")


# FEATURES

def test_cordic_magnitude_and_phase():
    rng = random.Random(13)
    points = [(65534, 0), (-65535, 0), (0, 65534), (0, -65535), (1, 0), (0, -1), (-1, -1), (-65535, -65535)]
    points += [(rng.randint(-65535, 65534), rng.randint(-65535, 65534)) for _ in range(3000)]

    for a, b in points:
        magnitude, (p_re, p_im) = model.cordic(a, b)
        assert abs(magnitude - math.hypot(a, b)) <= 2 + 1e-4 * math.hypot(a, b), (a, b, magnitude)
        assert abs(math.hypot(p_re, p_im) - 65536) < 16, (a, b, p_re, p_im)
        # the 16-bit phasor rotation leaves about 1.7e-4 rad, small samples lose more
        if a or b:
            error = math.atan2(p_im, p_re) - math.atan2(b, a)
            error = (error + math.pi) % (2 * math.pi) - math.pi
            assert abs(error) < 2e-4 + 1.5 / math.hypot(a, b), (a, b, error)

    assert model.cordic(0, 0) == (0, (0, 0))


def test_gain_is_floor():
    assert model.apply_gain(-32768, 32767, 0xFFFF) == (-65535, 65533)
    assert model.apply_gain(-1, 1, 0x8000) == (-1, 1)
    assert model.apply_gain(-1, 1, 0x4000) == (-1, 0)


def test_feature_vector_layout():
    samples = model.stimulus(3, 12, 0.85)
    thresholds = [0, 2000, 4000, 6000, 8000, 10000, 12000, 14000]
    taps = model.tap_features(samples, 40000, thresholds)
    vectors = model.feature_vectors(samples, 40000, thresholds)

    for n, vector in enumerate(vectors):
        assert len(vector) == 49
        assert vector[48] == (samples[n][0], samples[n][1])
        assert taps[n][8] == model.apply_gain(samples[n][2], samples[n][3], 40000)
        for i in range(48):
            m, j = divmod(i, 12)
            assert vector[i] == (taps[n - m][j] if n >= m else (0, 0))
        for value in vector[:48]:
            assert abs(value[0]) < 1 << 17 and abs(value[1]) < 1 << 17

    # the memory features use the magnitude of earlier samples and today's phasor
    magnitude_0 = model.cordic(*model.apply_gain(samples[0][2], samples[0][3], 40000))[0]
    _, (p_re, p_im) = model.cordic(*model.apply_gain(samples[1][2], samples[1][3], 40000))
    assert taps[1][9] == ((magnitude_0 * p_re) >> 16, (magnitude_0 * p_im) >> 16)
    assert taps[0][9] == (0, 0)


def test_accumulate_matches_direct_sum():
    samples = model.stimulus(4, 24, 0.85)
    thresholds = [500, 3000, 6000, 9000, 12000, 15000, 18000, 21000]
    vectors = model.feature_vectors(samples, 37000, thresholds)
    matrix = model.accumulate(samples, 37000, thresholds)

    for i in range(48):
        for j in range(49):
            if j < i:
                assert matrix[i][j] is None
                continue
            re = sum(v[i][0] * v[j][0] + v[i][1] * v[j][1] for v in vectors)
            im = sum(v[i][0] * v[j][1] - v[i][1] * v[j][0] for v in vectors)
            assert matrix[i][j] == (re, im), (i, j)


# ENTRY MAP

def test_entry_map_covers_every_entry_once():
    wanted = {(i, j) for i in range(48) for j in range(i, 49)}
    for lanes in (2, 3, 4, 6):
        placement, walks = model.entry_map(lanes)
        entries = 1224 // lanes
        assert set(placement) == wanted

        seen = []
        for lane, walk in enumerate(walks):
            assert len(walk) == entries
            seen += walk
            for entry, (i, j) in enumerate(walk):
                assert placement[(i, j)] == (lane, entry, entry // 128, entry % 128)
                assert lane == min(i, 47 - i) % lanes
        assert len(seen) == len(wanted) == 1224 and set(seen) == wanted


def test_entry_map_order():
    placement, walks = model.entry_map(4)
    assert walks[0][:51] == [(0, j) for j in range(49)] + [(47, 47), (47, 48)]
    assert walks[0][51] == (4, 4)
    assert placement[(3, 3)] == (3, 0, 0, 0)
    assert placement[(3, 48)] == (3, 45, 0, 45)
    assert placement[(44, 44)] == (3, 46, 0, 46)
    assert placement[(7, 7)] == (3, 51, 0, 51)
    assert placement[(27, 48)] == (0, 305, 2, 49)

    placement, walks = model.entry_map(6)
    assert walks[5][-1] == (24, 48) and placement[(24, 48)] == (5, 203, 1, 75)


def test_entry_map_rejects_other_lane_counts():
    for lanes in (1, 5, 8):
        try:
            model.entry_map(lanes)
        except ValueError:
            continue
        raise AssertionError(f"LANES {lanes} accepted")


# SCHEDULE

def closed_form_column_cycles(k):
    return (48 - k) * (k + 1) + 144


def test_solve_cycles():
    assert model.solve_cycles() == 28844
    assert sum(closed_form_column_cycles(k) for k in range(48)) == 26512
    for k in range(48):
        assert model.column_cycles(k) == closed_form_column_cycles(k)
        expected = 2 + sum(closed_form_column_cycles(c) for c in range(k)) + (k + 1) + 17 + 2
        assert model.solve_cycles(k) == expected


def test_trace_cycles():
    samples = model.stimulus(1, 128, 0.85)
    thresholds = gen_cases.choose_thresholds("spread", model.magnitudes(samples, 37720))
    solution = model.solve(model.accumulate(samples, 37720, thresholds), 4)
    assert not solution.pivot and len(solution.trace) == 96

    start = 2
    for k in range(48):
        root, reciprocal = solution.trace[2 * k], solution.trace[2 * k + 1]
        r_k = start + (k + 1) + 17
        assert (root.column, root.mode, root.start, root.result_cycle) == (k, 0, r_k, r_k + 26)
        assert (reciprocal.column, reciprocal.mode, reciprocal.start, reciprocal.result_cycle) == \
            (k, 1, r_k + 27, r_k + 53)
        assert (1 << 23) <= reciprocal.operand < (1 << 24)
        start += closed_form_column_cycles(k)


# SOLVER

def diagonal_matrix(diagonal, target):
    matrix = []
    for i in range(48):
        row = [None] * i + [(0, 0)] * (49 - i)
        row[i] = (diagonal[i], 0)
        row[48] = target[i]
        matrix.append(row)
    return matrix


def diagonal_error_bound(exact, diagonal):
    """LSB bound for w = b / a through the integer root u = isqrt(a).

    The floor of the root costs up to 2 / u of w, the truncated z_k about
    3 units of z, and the back substitution's own rounding 3 LSB.
    """
    root = math.sqrt(diagonal)
    return (2 * abs(exact) + 3 * 2 ** 18) / root + 3


def test_diagonal_solve():
    rng = random.Random(14)
    diagonal = [rng.randrange(1 << 36, 1 << 42) for _ in range(48)]
    weights = [(rng.uniform(-4, 4), rng.uniform(-4, 4)) for _ in range(48)]
    target = [(round(re * a), round(im * a)) for (re, im), a in zip(weights, diagonal)]
    solution = model.solve(diagonal_matrix(diagonal, target), 0)

    assert not solution.pivot and not solution.saturated
    for k in range(48):
        for part in range(2):
            exact = target[k][part] * 2 ** 18 / diagonal[k]
            error = abs(solution.coefficients[k][part] - exact)
            assert error <= diagonal_error_bound(exact, diagonal[k]), (k, part, error)


def test_coefficient_saturation():
    diagonal = [3 << 28] * 48
    target = [(0, 0)] * 48
    target[5] = (30 << 28, -(30 << 28))      # w_5 = 10 - 10j, outside 22 bits
    solution = model.solve(diagonal_matrix(diagonal, target), 0)

    assert solution.saturated and solution.error_bits == 8
    bound = diagonal_error_bound(10 << 18, diagonal[5])
    assert abs(solution.w[5][0] - (10 << 18)) <= bound and abs(solution.w[5][1] + (10 << 18)) <= bound
    assert solution.coefficients[5] == ((1 << 21) - 1, -(1 << 21))
    assert all(solution.coefficients[k] == (0, 0) for k in range(48) if k != 5)


def test_pivot_error():
    diagonal = [1 << 30] * 48
    diagonal[13] = 0
    matrix = diagonal_matrix(diagonal, [(1, 1)] * 48)

    solution = model.solve(matrix, 0)
    assert solution.pivot and solution.pivot_column == 13 and solution.error_bits == 2
    assert solution.solve_cycles == model.solve_cycles(13)
    assert len(solution.trace) == 26

    assert not model.solve(matrix, 1).pivot


def test_diagonal_load():
    diagonal = [(1 << 30) + 7 * k for k in range(48)]
    solution = model.solve(diagonal_matrix(diagonal, [(0, 0)] * 48), 5)
    roots = [op for op in solution.trace if op.mode == 0]
    assert [op.operand for op in roots] == [a + (5 << 16) for a in diagonal]


def test_pivot_limit():
    # the limit to 2^48 - 1 before the root is not counted as a saturation
    solution = model.solve(diagonal_matrix([1 << 47] * 48, [(0, 0)] * 48), 1 << 31)
    assert solution.pivot_clamped and not solution.saturated
    assert solution.trace[0].operand == (1 << 48) - 1 and solution.trace[0].result == (1 << 24) - 1


def test_factor_saturation():
    target = [(0, 0)] * 48
    target[2] = ((1 << 47) - 1, -(1 << 47))
    solution = model.solve(diagonal_matrix([1 << 20] * 48, target), 0)

    assert solution.saturated
    assert solution.w[2] == ((1 << 24) - 1, -(1 << 24))
    assert solution.coefficients[2] == ((1 << 21) - 1, -(1 << 21))
    assert solution.trace[5].operand == 1 << 23 and solution.trace[5].result == (1 << 24) - 1


def test_against_float_least_squares():
    for seed in range(1, 9):
        source = model.stimulus(seed, 4096, 0.85)
        for count in (128, 192, 1024, 4096):
            samples = source[:count]
            gain = gen_cases.normalizing_gain(samples)
            thresholds = gen_cases.choose_thresholds("spread", model.magnitudes(samples, gain))
            matrix = model.accumulate(samples, gain, thresholds)

            for load in (4, 16, 64):
                solution = model.solve(matrix, load)
                setting = (seed, count, load)
                assert not solution.pivot and not solution.saturated, setting

                report = model.fit_error(samples, gain, thresholds, load, solution.coefficients)
                assert report["relative_error"] < RELATIVE_ERROR_BOUND, (setting, report["relative_error"])
                assert report["excess_db"] < EXCESS_BOUND_DB, (setting, report["excess_db"])


# CASE FILES

def test_case_files_current():
    files = gen_cases.generate(verbose=False)
    for name, text in files.items():
        with open(os.path.join(gen_cases.CASE_FOLDER, name)) as handle:
            assert handle.read() == text, f"{name} is stale, run model/gen_cases.py"


def test_case_files_decode():
    folder = gen_cases.CASE_FOLDER
    for case in gen_cases.CASES:
        prefix = os.path.join(folder, case.name)
        with open(prefix + ".cfg.hex") as handle:
            assert handle.readline().startswith("// generated by model/gen_cases.py, seed ")

        loaded = model.read_case(prefix)
        assert loaded["count"] == case.count and loaded["length"] == case.count // 64 - 1
        matrix = model.accumulate(loaded["samples"], loaded["gain"], loaded["thresholds"])

        for suffix, rounded in ((".expect.hex", False), (".expect_rounded.hex", True)):
            words = model.read_hex(prefix + suffix)
            assert len(words) == 99
            solution = model.solve(matrix, loaded["diag_load"], rounded)
            signed = [model.wrap(word, 32) for word in words[:96]]
            assert signed[:48] == [re for re, _ in solution.coefficients]
            assert signed[48:96] == [im for _, im in solution.coefficients]
            assert words[96:] == [solution.solve_cycles, solution.error_bits,
                                  solution.pivot_column if solution.pivot else 0]
            assert solution.pivot == case.expect_pivot


def test_divisor_case():
    loaded = model.read_case(os.path.join(gen_cases.CASE_FOLDER, "divisor"))
    threshold = loaded["thresholds"][0]
    magnitudes = model.magnitudes(loaded["samples"], loaded["gain"])
    assert loaded["count"] == 64
    assert magnitudes[0] >= threshold > max(magnitudes[1:]), (threshold, magnitudes[0], max(magnitudes[1:]))

    # d_0 carries the divisor that the root unit detects in its load cycle
    matrix = model.accumulate(loaded["samples"], loaded["gain"], loaded["thresholds"])
    first_pivot = matrix[0][0][0] + (loaded["diag_load"] << 16)
    assert first_pivot & 0xFFFFFF == 0x800000, hex(first_pivot)

    for rounded in (False, True):
        solution = model.solve(matrix, loaded["diag_load"], rounded)
        assert not solution.pivot and not solution.saturated
        root = solution.trace[0]
        assert (root.mode, root.operand) == (model.MODE_ROOT, first_pivot)

        # a detect that leaked into the square root would give all ones
        assert root.result != (1 << 24) - 1


def test_root_operation_files():
    folder = gen_cases.CASE_FOLDER
    base = model.read_hex(os.path.join(folder, "root_ops.hex"))
    rounded = model.read_hex(os.path.join(folder, "root_ops_rounded.hex"))
    assert len(base) == len(rounded) > 1000

    for word, word_rounded in zip(base, rounded):
        mode, operand = word >> 76, (word >> 28) & ((1 << 48) - 1)
        assert mode in (0, 1) and (word >> 24) & 0xF == 0
        assert word >> 24 == word_rounded >> 24
        assert word & 0xFFFFFF == model.root_operation(mode, operand)
        assert word_rounded & 0xFFFFFF == model.root_operation(mode, operand, rounded=True)
        if mode == 1:
            assert (1 << 23) <= operand < (1 << 24)


if __name__ == "__main__":
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except Exception as error:          # report every failure, then fail the run
            failed += 1
            print(f"FAIL  {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
