"""Unit tests of the reference model (pytest, or run this file directly)."""

import math
import random
import shutil
import sys
import tempfile
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import gen_cases
from model import matrices as mx
from model import svd_fixed as fx
from model import svd_model as sm

Q14 = 1 << 14


def rotation_residual(xs, ys):
    """|gamma| of a rotated pair over what rounding alone can leave behind."""
    a, b, gr, gi = fx.evaluate(xs, ys)
    allowance = math.sqrt(a) + math.sqrt(b) + abs(a - b) * 2.0 ** -16
    return math.hypot(gr, gi) / (2 * allowance)


def coupling(xs, ys):
    a, b, gr, gi = fx.evaluate(xs, ys)
    return math.hypot(gr, gi) / math.sqrt(a * b)


def largest_coupling(columns, skip=()):
    worst = 0.0
    for p in range(len(columns)):
        for q in range(p + 1, len(columns)):
            if p not in skip and q not in skip:
                worst = max(worst, coupling(columns[p], columns[q]))
    return worst


def opposite_rotation(xs, ys, c, sre, sim):
    """x' = c x + sigma y and y' = c y - conj(sigma) x: the other placement of the conjugate."""
    new_x = []
    new_y = []
    for (xr, xi), (yr, yi) in zip(xs, ys):
        new_x.append((fx.round16(c * xr + sre * yr - sim * yi), fx.round16(c * xi + sre * yi + sim * yr)))
        new_y.append((fx.round16(c * yr - sre * xr - sim * xi), fx.round16(c * yi - sre * xi + sim * xr)))
    return new_x, new_y


def correlated_pair(rng, weak, phase, mix):
    xs = [(rng.randint(-4096, 4096), rng.randint(-4096, 4096)) for _ in range(64)]
    ys = []
    for xr, xi in xs:
        yr = rng.randint(-4096, 4096) / weak + mix * (xr * math.cos(phase) - xi * math.sin(phase))
        yi = rng.randint(-4096, 4096) / weak + mix * (xr * math.sin(phase) + xi * math.cos(phase))
        ys.append((round(yr / (1 + mix)), round(yi / (1 + mix))))
    return xs, ys


def output_matrix(result):
    """Complex U of all chips stacked, in Q2.14 turned to floats."""
    rows = []
    for chip in result.output:
        for r in range(sm.ROWS_PER_CHIP):
            rows.append([complex(*chip[c][r]) / Q14 for c in range(sm.COLS)])
    return np.array(rows)


def input_matrix(chips):
    rows = []
    for chip in chips:
        for r in range(sm.ROWS_PER_CHIP):
            rows.append([complex(*chip[c][r]) for c in range(sm.COLS)])
    return np.array(rows)


def unit_norm_error(result):
    u = output_matrix(result)
    live = [c for c in range(sm.COLS) if not result.nulls[c]]
    return max((abs(np.linalg.norm(u[:, c]) - 1.0) for c in live), default=0.0)


def orthonormality_error(u):
    return float(np.max(np.abs(u.conj().T @ u - np.eye(u.shape[1]))))


def circle_order_problems(rounds, n):
    problems = []
    expected_rounds = n if n & 1 else n - 1
    if len(rounds) != expected_rounds:
        problems.append(f"{len(rounds)} rounds")
    seen = {}
    for r, pairs in enumerate(rounds):
        if len(pairs) != n // 2:
            problems.append(f"round {r} has {len(pairs)} pairs")
        used = [c for pair in pairs for c in pair]
        if len(set(used)) != len(used):
            problems.append(f"round {r} uses a column twice")
        for p, q in pairs:
            if not 0 <= p < q < n:
                problems.append(f"bad pair ({p}, {q})")
            seen[(p, q)] = seen.get((p, q), 0) + 1
    for p in range(n):
        for q in range(p + 1, n):
            if seen.get((p, q), 0) != 1:
                problems.append(f"pair ({p}, {q}) seen {seen.get((p, q), 0)} times")
    return problems


# constants

def test_constants_follow_their_definitions():
    for i, value in enumerate(fx.ATAN):
        assert value == round(math.atan(2.0 ** -i) / math.pi * 2 ** 23)
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(fx.CORDIC_STEPS))
    assert fx.KINV_Q22 == round(2 ** 22 / gain)
    assert fx.KHALF_Q16 == round(gain / 2 * 2 ** 16)


def test_load_scaling_rounds_halves_up():
    assert fx.scale_load(32767) == 4096
    assert fx.scale_load(-32768) == -4096
    assert fx.scale_load(4) == 1
    assert fx.scale_load(-4) == 0
    assert fx.scale_load(-5) == -1
    assert fx.scale_load(12) == 2


def test_words_follow_the_port_order():
    rng = random.Random(1)
    chip = mx.random_full(rng, 1)[0]
    words = sm.matrix_words(chip)
    assert sm.words_matrix(words) == chip
    w = (5 << 5) | 7
    assert sm.unpack_word(words[w]) == (chip[5][14], chip[5][15])
    assert words[w] & 0xFFFF == chip[5][14][0] & 0xFFFF
    assert words[w] >> 48 == chip[5][15][1] & 0xFFFF


# cordic and rotation

def test_magnitude_and_phase():
    gain = fx.KHALF_Q16 * 2 / 2 ** 16
    for gr, gi in ((3, 4), (-5 << 30, 7 << 29), (-1, -1), (123456789, -987654321), (-7, 0)):
        mag, phi = fx.magnitude_phase(gr, gi)
        exact = gain * math.hypot(gr, gi)
        assert abs(mag - exact) <= 1 + 1e-5 * exact
        error = phi / 2 ** 23 * math.pi - math.atan2(gi, gr)
        assert abs(math.remainder(error, 2 * math.pi)) < 1e-5
    assert fx.magnitude_phase(0, 0) == (0, 0)


def test_rotated_pairs_become_orthogonal():
    rng = random.Random(2)
    rotated = complex_seen = 0
    for k in range(120):
        xs, ys = correlated_pair(rng, 1 + 30 * rng.random(), 2 * math.pi * rng.random(), rng.random())
        if k & 1:
            xs, ys = ys, xs
        sums = fx.evaluate(xs, ys)
        decision = fx.decide(*sums, 10, 1)
        if not decision.rotate:
            continue
        rotated += 1
        new_p, new_q, saturated = fx.apply_decision(xs, ys, decision)
        assert saturated == 0
        assert rotation_residual(new_p, new_q) < 1.0
        assert fx.evaluate(new_p, new_q)[0] >= fx.evaluate(new_p, new_q)[1]

        # the conjugate on the other side leaves complex gamma standing
        x, y = (ys, xs) if decision.swap else (xs, ys)
        other = opposite_rotation(x, y, decision.c, decision.sre, decision.sim)
        if abs(math.sin(decision.phi / 2 ** 23 * math.pi)) > 0.3:
            complex_seen += 1
            assert rotation_residual(*other) > 10.0
    assert rotated > 100
    assert complex_seen > 30


def test_opposite_convention_agrees_on_real_gamma():
    rng = random.Random(3)
    xs, ys = correlated_pair(rng, 4.0, 0.0, 0.8)
    xs = [(re, 0) for re, _ in xs]
    ys = [(re, 0) for re, _ in ys]
    decision = fx.decide(*fx.evaluate(xs, ys), 10, 1)
    assert decision.rotate and decision.sim == 0
    assert rotation_residual(*opposite_rotation(xs, ys, decision.c, decision.sre, decision.sim)) < 1.0


def test_swap_feeds_column_q_as_x():
    rng = random.Random(4)
    xs, ys = correlated_pair(rng, 1.0, 1.0, 0.5)
    xs = [(re // 3, im // 3) for re, im in xs]
    decision = fx.decide(*fx.evaluate(xs, ys), 10, 1)
    assert decision.swap and decision.rotate
    new_p, new_q, _ = fx.apply_decision(xs, ys, decision)
    assert rotation_residual(new_p, new_q) < 1.0
    assert fx.evaluate(new_p, new_q)[0] > fx.evaluate(new_p, new_q)[1]

    # rotating p as x and then exchanging the results does not orthogonalize
    x_out, y_out, _ = fx.rotate_rows(xs, ys, decision.c, decision.sre, decision.sim)
    assert rotation_residual(y_out, x_out) > 10.0


def test_identity_keeps_data_and_swap_exchanges_it():
    rng = random.Random(5)
    xs, ys = correlated_pair(rng, 2.0, 0.5, 0.0)
    assert fx.rotate_rows(xs, ys, *fx.IDENTITY)[:2] == (xs, ys)
    decision = fx.decide(1, 2, 0, 0, 12, 1)
    assert decision.swap and not decision.rotate
    assert fx.apply_decision(xs, ys, decision)[:2] == (ys, xs)


def test_null_pairs_never_rotate():
    decision = fx.decide(10 ** 9, 255, 4000, 3000, 12, 1)
    assert decision.b_null and not decision.a_null and not decision.rotate
    assert (decision.c, decision.sre, decision.sim) == fx.IDENTITY
    assert fx.decide(10 ** 9, 256, 4000, 3000, 12, 1).rotate
    both = fx.decide(100, 200, 150, 0, 0, 1)
    assert both.swap and both.a_null and both.b_null and not both.rotate


def test_rotate_threshold_is_strict():
    b = 1 << 30
    for thresh in (0, 7, 12, 31):
        limit = b >> thresh
        low, high = 0, 1 << 40
        while high - low > 1:
            middle = (low + high) // 2
            if fx.magnitude_phase(middle, 0)[0] > limit:
                high = middle
            else:
                low = middle
        assert not fx.decide(4 * b, b, low, 0, thresh, 1).rotate
        assert fx.decide(4 * b, b, high, 0, thresh, 1).rotate


def test_swap_conjugates_gamma():
    plain = fx.decide(3 << 30, 1 << 30, 5 << 26, 7 << 26, 12, 1)
    swapped = fx.decide(1 << 30, 3 << 30, 5 << 26, -7 << 26, 12, 1)
    assert swapped.swap and not plain.swap
    assert (swapped.a, swapped.b, swapped.phi, swapped.c, swapped.sre, swapped.sim) == (
        plain.a, plain.b, plain.phi, plain.c, plain.sre, plain.sim)
    assert plain.sim > 0


# bounds

def test_full_scale_bounds():
    rng = random.Random(6)
    for chips in (mx.equal_columns(rng, 4), mx.rank_one(rng, 4)):
        result = sm.run_matrix(chips)
        assert result.max_part < 23170
        assert result.saturations == 0
        assert result.max_partition_sum < 1 << 34
        assert result.max_full_sum < 1 << 39
        assert result.max_mag < 1 << 42
        assert result.rank == 1
        assert unit_norm_error(result) < 1e-3


def test_partition_sum_width_check_fires_on_unscaled_data():
    chip = mx.equal_columns(random.Random(7), 1)[0]
    stats = sm.Stats()
    try:
        sm.local_sums(chip, 0, 1, stats)
    except AssertionError:
        return
    raise AssertionError("unscaled full-scale parts must overflow 35 bits")


# rank

def test_rank_deficient_matrices():
    rng = random.Random(8)
    params = sm.Params(thresh=10, null_level=16)
    odd_sweeps = 0
    for rank in (2, 3, 4, 5):
        result = sm.run_matrix(mx.random_rank(rng, 1, rank), params)
        assert result.rank == rank
        assert not result.stopped
        assert result.nulls == [False] * rank + [True] * (sm.COLS - rank)
        assert unit_norm_error(result) < 1e-3
        for c in range(rank, sm.COLS):
            assert all(element == (0, 0) for element in result.output[0][c])
        odd_sweeps += sum(1 for log in result.sweep_log if log["n"] & 1)
    assert odd_sweeps > 0


def test_rank_depends_on_null_level():
    chips = mx.random_rank(random.Random(8), 1, 3)
    assert sm.run_matrix(chips, sm.Params(thresh=10, null_level=16)).rank == 3
    assert sm.run_matrix(chips, sm.Params(thresh=10, null_level=1)).rank != 3


# sweep limit and final pass

def test_final_pass_with_odd_rank():
    chips = mx.random_leading(random.Random(53), 1, 5)
    result = sm.run_matrix(chips, sm.Params(thresh=10, null_level=16, sweep_limit=2))
    assert result.stopped and result.sweeps == 2
    assert [log["n"] for log in result.sweep_log] == [16, 5]
    final = result.turn_log[-1]
    assert final.final and final.pairs == [(1, 4), (2, 3), (0, 0)]
    assert not final.decisions
    assert result.turns == 15 + 5 + 1
    assert result.rank == 5
    assert unit_norm_error(result) < 1e-3

    # the norms left by the last sweep are not good enough for output
    stale = {}
    for turn in result.turn_log[:-1]:
        for p, q, decision in turn.decisions:
            stale[p] = decision.a
            stale[q] = decision.b
    column = output_matrix(result)[:, 0] * math.sqrt(result.norms[0] / stale[0])
    assert abs(np.linalg.norm(column) - 1.0) > 1e-2


def test_final_pass_writes_norms_without_swap():
    chips = mx.random_rank(random.Random(103), 1, 5)
    result = sm.run_matrix(chips, sm.Params(thresh=10, null_level=16, sweep_limit=2))
    final = result.turn_log[-1]
    assert final.final and final.pairs[-1] == (0, 0) and len(final.pairs) == 8
    assert any(alpha < beta for alpha, beta, _, _ in final.full)
    assert unit_norm_error(result) < 1e-3


def test_sweep_limit_zero_counts_as_one():
    chips = mx.random_full(random.Random(9), 1)
    result = sm.run_matrix(chips, sm.Params(thresh=10, sweep_limit=0))
    assert result.stopped and result.sweeps == 1 and result.turns == 16
    assert unit_norm_error(result) < 1e-3


# pair order

def test_circle_order_meets_every_pair_once():
    for n in range(2, 17):
        assert circle_order_problems(sm.circle_rounds(n), n) == []
        final = sm.final_pass_pairs(n)
        columns = sorted({c for pair in final for c in pair})
        assert columns == list(range(n))
        assert len(final) == (n + 1) // 2
        assert final[-1] == ((0, 0) if n & 1 else final[-1])


def test_circle_order_check_catches_a_broken_order():
    def broken(n):
        size = n + (n & 1)
        return [[(min(r, size - 1 - j), max(r, size - 1 - j)) for j in range(size // 2)]
                for r in range(size - 1)]
    assert circle_order_problems(broken(8), 8) != []
    assert circle_order_problems(sm.circle_rounds(7)[:-1], 7) != []


# whole matrices

def test_zero_matrix():
    result = sm.run_matrix(mx.zero(1))
    assert (result.rank, result.sweeps, result.turns, result.stopped) == (0, 1, 15, False)
    assert all(element == (0, 0) for column in result.output[0] for element in column)
    assert all(value == 0 for turn in result.turn_log for pair in turn.local for sums in pair
               for value in sums)


def test_swap_without_rotation_does_not_converge():
    result = sm.run_matrix([mx.swap_without_rotation()[0]], sm.Params(thresh=10), keep_snapshots=True)
    first = result.sweep_log[0]
    assert first["rotations"] == 0 and first["swaps"] == 1
    assert result.sweeps > 1 and not result.stopped
    assert result.sweep_log[1]["rotations"] > 0

    # B (now at position 2) and D (position 4) never met in the first sweep
    after_first = result.snapshots[0][0]
    assert coupling(after_first[2], after_first[4]) > 0.1
    assert largest_coupling(after_first) > 0.1
    assert largest_coupling(result.data[0]) < 1e-3


def test_turn_count_follows_the_sweeps():
    chips = mx.random_full(random.Random(10), 1)
    result = sm.run_matrix(chips, sm.Params(thresh=10))
    expected = sum(n if n & 1 else n - 1 for n in (log["n"] for log in result.sweep_log))
    assert result.turns == expected + int(result.stopped)
    last = result.sweep_log[-1]
    assert last["rotations"] == 0 and last["swaps"] == 0
    word = result.result_word
    assert (word & 31, word >> 5 & 31, word >> 10 & 255, word >> 18) == (
        result.rank, result.sweeps, result.turns, int(result.stopped))


def test_chain_sums_add_the_chips():
    chips = mx.random_full(random.Random(11), 2)
    result = sm.run_matrix(chips, sm.Params(thresh=10))
    for turn in result.turn_log:
        for per_chip, full in zip(turn.local, turn.full):
            assert tuple(per_chip[0][f] + per_chip[1][f] for f in range(4)) == full
    single = sm.run_matrix([chips[0]], sm.Params(thresh=10))
    assert single.turn_log[0].local[0][0] == result.turn_log[0].local[0][0]


def test_output_against_numpy_svd():
    chips = mx.random_full(random.Random(12), 2)
    result = sm.run_matrix(chips, sm.Params(thresh=10))
    assert result.rank == 16 and not result.stopped
    u = output_matrix(result)
    assert unit_norm_error(result) < 1e-3
    assert orthonormality_error(u) < 2e-3
    values = [8 * math.sqrt(norm) for norm in result.norms]
    assert values == sorted(values, reverse=True)
    reference = np.linalg.svd(input_matrix(chips), compute_uv=False)
    assert np.max(np.abs(np.array(values) / reference - 1)) < 1e-3

    # the same measure on the unrotated input is far from orthonormal
    a = input_matrix(chips)
    assert orthonormality_error(a / np.linalg.norm(a, axis=0)) > 0.1


def test_reciprocal_scales_to_unit_norm():
    for norm in (1, 255, 256, 1 << 20, 123456789, (1 << 39) + 12345, (1 << 40) - 1):
        recip, shift = fx.reciprocal(norm, False)
        assert 4 <= shift <= 23 and 0 < recip < 1 << 18
        assert abs(recip / 2 ** shift * math.sqrt(norm) / Q14 - 1) < 2 ** -16 or norm < 4
    assert fx.reciprocal(99, True) == (0, 4)
    assert fx.scale_out(4096, 0, 4) == 0
    assert fx.scale_out(-4096, *fx.reciprocal(4096 * 4096, False)) == -Q14


# generated vectors

def test_generated_case_matches_files():
    case = next(case for case in gen_cases.build_cases() if case.name == "swap_no_rotation")
    results = gen_cases.run_case(case)
    target = gen_cases.CASES_DIR / case.name
    assert gen_cases.compare_case(case, results, target) == []
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / case.name
        shutil.copytree(target, copy)
        lines = (copy / "wm_0.hex").read_text().splitlines()
        lines[100] = f"{int(lines[100], 16) ^ 1:016x}"
        (copy / "wm_0.hex").write_text("\n".join(lines) + "\n")
        assert gen_cases.compare_case(case, results, copy) == ["wm_0.hex"]


def _read_hex(path):
    values = [int(line, 16) for line in path.read_text().split()]
    return values


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def check_vector_layout(folder):
    params = _read_hex(folder / "params.hex")
    chips, count, stride = params[0], params[1], params[6]
    assert (chips, count, len(params)) == (2, 2, 16) and stride % 16 == 0
    for m in range(count):
        stacked = []
        for k in range(chips):
            words = _read_hex(folder / f"est_{k}.hex")[m * 512:(m + 1) * 512]
            chip = sm.words_matrix(words)
            data = np.array([[complex(fx.scale_load(re), fx.scale_load(im)) for re, im in column]
                             for column in chip])
            local = _read_hex(folder / f"local_{k}.hex")
            for j, (p, q) in enumerate(sm.circle_rounds(16)[0]):
                line = ((m * stride + 0) * 8 + j) * 4
                gamma = np.vdot(data[p], data[q])
                expected = (np.vdot(data[p], data[p]).real, np.vdot(data[q], data[q]).real,
                            gamma.real, gamma.imag)
                assert [_signed(v, 40) for v in local[line:line + 4]] == [int(v) for v in expected]
            stacked.append(sm.words_matrix(_read_hex(folder / f"wm_{k}.hex")[m * 512:(m + 1) * 512]))
        u = np.array([[complex(*chip[c][r]) / Q14 for c in range(sm.COLS)]
                      for chip in stacked for r in range(sm.ROWS_PER_CHIP)])
        assert orthonormality_error(u) < 2e-3
    word = _read_hex(folder / "result.hex")[0]
    assert word & 31 == 16 and word >> 10 & 255 <= stride


def test_vector_files_agree_with_their_layout():
    target = gen_cases.CASES_DIR / "chain2"
    check_vector_layout(target)
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "chain2"
        shutil.copytree(target, copy)
        lines = (copy / "local_1.hex").read_text().splitlines()
        stride = int((copy / "params.hex").read_text().split()[6], 16)
        moved = lines[stride * 32:] + lines[:stride * 32]
        (copy / "local_1.hex").write_text("\n".join(moved) + "\n")
        try:
            check_vector_layout(copy)
        except AssertionError:
            return
    raise AssertionError("local sums of the wrong matrix must not pass")


def _run_directly():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(_run_directly())
