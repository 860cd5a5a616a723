#!/usr/bin/env python3
"""Test of svd_recip against the golden reading and the model."""

import argparse
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)

import angle_golden as golden  # noqa: E402
from model import svd_fixed as model  # noqa: E402

MAX_LATENCY = 64


def make_vectors(rng, count):
    vectors = [(0, 1), (0, 0), (1, 0), (2, 0), (3, 0), ((1 << 40) - 1, 0), ((1 << 40) - 1, 1)]
    for k in range(40):
        vectors += [(1 << k, 0), ((1 << k) - 1, 0), ((1 << k) + 1, 0), (1 << k, 1)]
    for k in range(1, 21):
        # squares and their neighbours at every even shift
        root = rng.randrange(1 << (k - 1), 1 << k)
        vectors += [(root * root, 0), (root * root - 1, 0), (root * root + 1, 0)]
    for t in range(20):
        # Q = 2^19 exactly, the clamped case
        vectors.append(((1 << 38) >> 2 * t, 0))
    while len(vectors) < count:
        norm = int(2 ** rng.uniform(0, 40))
        vectors.append((min(norm, (1 << 40) - 1), int(rng.random() < 0.05)))
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "angle", "tb_recip"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = make_vectors(rng, args.vectors)
    os.makedirs(args.build, exist_ok=True)
    stim = os.path.join(args.build, f"stim_{args.seed}.txt")
    log = os.path.join(args.build, f"log_{args.seed}.txt")
    with open(stim, "w") as f:
        for norm, null in vectors:
            f.write(f"{norm:010x} {null}\n")
    sources = [os.path.join(args.rtl, "svd_pkg.sv"), os.path.join(args.rtl, "svd_recip.sv"),
               os.path.join(HERE, "tb_svd_recip.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "--threads", "1", "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "tb_svd_recip",
                    "--Mdir", args.build, "-o", "sim"] + sources,
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(args.build, "sim"), f"+stim={stim}", f"+log={log}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print("FAIL simulation stopped")
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return 1

    errors = []
    results = []
    with open(log) as f:
        for line in f:
            if line.startswith("ERROR"):
                errors.append(line.strip())
                continue
            index, recip, shift, latency = line.split()
            results.append((int(index), int(recip, 16), int(shift), int(latency)))
    if len(results) != len(vectors):
        errors.append(f"{len(results)} results for {len(vectors)} inputs")
    worst = 0
    for (index, recip, shift, latency), (norm, null) in zip(results, vectors):
        want = golden.reciprocal(norm, bool(null))
        if norm < 1 << 40 and (norm or null):
            if model.reciprocal(norm, bool(null)) != want:
                errors.append(f"golden and model differ on {norm:#x} {null}")
        if norm == 0 and not null:
            # the text leaves this case open; the model clamps the division by zero
            if model.reciprocal(norm, False) != want:
                errors.append("golden and model differ on a zero norm")
        if (recip, shift) != want:
            errors.append(f"norm {norm:#x} null {null}: got R={recip} S={shift}, expected {want}")
        if latency > MAX_LATENCY:
            errors.append(f"norm {norm:#x}: {latency} cycles")
        worst = max(worst, latency)
    for line in errors[:20]:
        print("FAIL", line)
    if errors:
        return 1
    at_max = sum(1 for r in results if r[1] == (1 << 18) - 1)
    print(f"PASS {len(vectors)} columns ({sum(n for _, n in vectors)} null, {at_max} at 2^18 - 1), "
          f"longest {worst} cycles from acceptance to result")
    return 0


if __name__ == "__main__":
    sys.exit(main())
