"""Write the test vectors in tests/cases/ from the reference model."""

import argparse
import filecmp
import json
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

from model import matrices as mx
from model import svd_model as sm

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
COMMAND = "python3 -m model.gen_cases"
MASK40 = (1 << 40) - 1
PAIRS = 8
FIELDS = 4


@dataclass
class Case:
    name: str
    description: str
    chips: int
    params: sm.Params
    first_group: int
    matrices: list


def _random_full(seed, chips, count):
    rng = random.Random(seed)
    return [("random full rank", mx.random_full(rng, chips)) for _ in range(count)]


def build_cases():
    rank_rng = random.Random(3)
    rank_matrices = [(f"rank {rank}", mx.random_rank(rank_rng, 1, rank)) for rank in (2, 3, 4, 5)]
    scale_rng = random.Random(4)
    limit_matrices = [
        ("5 random columns, stopped by the sweep limit", mx.random_leading(random.Random(seed), 1, 5))
        for seed in (53, 57)
    ]
    limit_matrices.append(("rank 5, stopped by the sweep limit",
                           mx.random_rank(random.Random(103), 1, 5)))
    return [
        Case("single_random", "Random full-rank matrices with full-scale parts on a single chip.",
             1, sm.Params(thresh=10), 0x0100, _random_full(11, 1, 4)),
        Case("single_sustained", "Sixteen random full-rank matrices back to back, one per slot, "
             "with group numbers that wrap through 0xffff.",
             1, sm.Params(thresh=10), 0xFFF8, _random_full(12, 1, 16)),
        Case("single_reset_values", "A random full-rank matrix with THRESH, NULL_LEVEL and "
             "SWEEP_LIMIT at their reset values.",
             1, sm.Params(), 0x0100, _random_full(13, 1, 1)),
        Case("chain2", "Random full-rank matrices on a chain of two chips.",
             2, sm.Params(), 0x0100, _random_full(21, 2, 2)),
        Case("chain3", "Random full-rank matrices on a chain of three chips.",
             3, sm.Params(), 0x0100, _random_full(31, 3, 2)),
        Case("chain4", "Random full-rank matrices on a chain of four chips.",
             4, sm.Params(), 0x0100, _random_full(41, 4, 3)),
        Case("rank_deficient", "Matrices of rank 2, 3, 4 and 5 on a single chip.",
             1, sm.Params(thresh=10, null_level=16), 0x0100, rank_matrices),
        Case("full_scale", "Sixteen equal columns and a rank-1 matrix, every part at full "
             "scale, on four chips: the largest parts and sums the node can meet.",
             4, sm.Params(), 0x0100,
             [("equal columns", mx.equal_columns(scale_rng, 4)),
              ("rank 1", mx.rank_one(scale_rng, 4))]),
        Case("sweep_limit", "Matrices stopped by a sweep limit of 2. Every final pass runs over an "
             "odd number of columns (5, 5 and 15) and measures column 0 as the pair (0, 0).",
             1, sm.Params(thresh=10, null_level=16, sweep_limit=2), 0x0100, limit_matrices),
        Case("zero", "An all-zero matrix.", 1, sm.Params(), 0x0100, [("zero", mx.zero(1))]),
        Case("swap_no_rotation", "Orthogonal columns in norm order except that B at position 1 "
             "is weaker than C at position 2, and B is not orthogonal to D at position 4. The "
             "first sweep only swaps B and C, so it must not end the matrix.",
             1, sm.Params(thresh=10), 0x0100, [("swap without rotation", mx.swap_without_rotation())]),
    ]


def _hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def run_case(case):
    return [sm.run_matrix(chips, case.params) for _, chips in case.matrices]


def write_case(case, results, folder):
    folder.mkdir(parents=True, exist_ok=True)
    turns = max(result.turns for result in results)
    stride = -(-turns // 16) * 16

    params = [case.chips, len(case.matrices), case.params.thresh, case.params.null_level,
              case.params.sweep_limit, case.first_group, stride] + [0] * 9
    (folder / "params.hex").write_text(_hex_lines(params, 8))

    for chip in range(case.chips):
        est = []
        wm = []
        local = [0] * (len(results) * stride * PAIRS * FIELDS)
        for m, ((_, chips), result) in enumerate(zip(case.matrices, results)):
            est += sm.matrix_words(chips[chip])
            wm += sm.matrix_words(result.output[chip])
            for t, turn in enumerate(result.turn_log):
                for j, per_chip in enumerate(turn.local):
                    for f, value in enumerate(per_chip[chip]):
                        local[((m * stride + t) * PAIRS + j) * FIELDS + f] = value & MASK40
        (folder / f"est_{chip}.hex").write_text(_hex_lines(est, 16))
        (folder / f"wm_{chip}.hex").write_text(_hex_lines(wm, 16))
        (folder / f"local_{chip}.hex").write_text(_hex_lines(local, 10))

    (folder / "result.hex").write_text(_hex_lines([r.result_word for r in results], 8))

    info = {
        "generated_by": COMMAND,
        "note": "Generated file, do not edit. Rewrite it with the generator.",
        "description": case.description,
        "chips": case.chips,
        "matrices": len(case.matrices),
        "thresh": case.params.thresh,
        "null_level": case.params.null_level,
        "sweep_limit": case.params.sweep_limit,
        "first_group": f"0x{case.first_group:04x}",
        "turn_stride": stride,
        "results": [
            {
                "matrix": m,
                "group": f"0x{(case.first_group + m) & 0xFFFF:04x}",
                "content": content,
                "rank": result.rank,
                "sweeps": result.sweeps,
                "evaluating_turns": result.turns,
                "stopped_by_sweep_limit": result.stopped,
                "active_columns_per_sweep": [log["n"] for log in result.sweep_log],
                "rotations_per_sweep": [log["rotations"] for log in result.sweep_log],
                "swaps_per_sweep": [log["swaps"] for log in result.sweep_log],
                "largest_part": result.max_part,
                "largest_full_sum_bits": result.max_full_sum.bit_length(),
            }
            for m, ((content, _), result) in enumerate(zip(case.matrices, results))
        ],
    }
    (folder / "case.json").write_text(json.dumps(info, indent=2) + "\n")


def check_result(case, results):
    """Conditions every generated case must meet."""
    for result in results:
        assert result.saturations == 0, case.name
        assert result.max_part < 23170, case.name
        assert result.turns < 256, case.name
        assert result.closing_moves == 0, case.name


def compare_case(case, results, folder):
    """Names of the files in `folder` that differ from a fresh write of the case."""
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch) / case.name
        write_case(case, results, fresh)
        names = sorted(path.name for path in fresh.iterdir())
        on_disk = sorted(path.name for path in folder.iterdir()) if folder.is_dir() else []
        _, differ, missing = filecmp.cmpfiles(fresh, folder, names, shallow=False)
        return sorted(differ + missing + list(set(on_disk) - set(names)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Loughor-SVD test vectors.")
    parser.add_argument("names", nargs="*", help="cases to write (all when omitted)")
    parser.add_argument("--check", action="store_true",
                        help="compare with tests/cases instead of writing")
    args = parser.parse_args(argv)

    cases = build_cases()
    known = {case.name for case in cases}
    unknown = [name for name in args.names if name not in known]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    selected = [case for case in cases if not args.names or case.name in args.names]

    failures = 0
    for case in selected:
        results = run_case(case)
        check_result(case, results)
        target = CASES_DIR / case.name
        if not args.check:
            write_case(case, results, target)
            print(f"wrote {target.relative_to(ROOT)}")
            continue
        differ = compare_case(case, results, target)
        if differ:
            failures += 1
            print(f"{case.name}: differs in {', '.join(differ)}")
        else:
            print(f"{case.name}: up to date")
    if args.check:
        print(f"{len(selected) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
