#!/usr/bin/env python3
"""Random and corner-case test of svd_angle against the golden reading and the model."""

import argparse
import math
import os
import random
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)

import angle_golden as golden  # noqa: E402
from model import svd_fixed as model  # noqa: E402
from model.svd_model import Params, circle_rounds, final_pass_pairs, run_matrix  # noqa: E402

RTL = ["svd_pkg.sv", "svd_angle_steps.sv", "svd_angle_adder.sv", "svd_angle_cordic.sv", "svd_angle_scale.sv",
       "svd_angle_sigma.sv", "svd_angle_store.sv", "svd_angle.sv"]
MAX_SUM = (1 << 39) - 1


def log_uniform(rng, top):
    return int(2 ** rng.uniform(0 if rng.random() < 0.1 else 12, top))


def gamma_for(rng, alpha, beta):
    limit = math.isqrt(alpha * beta)
    kind = rng.random()
    if kind < 0.08:
        return 0, 0
    if kind < 0.2:
        value = rng.randint(-limit, limit)
        return rng.choice([(value, 0), (0, value)])
    if kind < 0.26:
        value = rng.choice([limit, -limit])
        return rng.choice([(value, 0), (0, value)])
    if kind < 0.34:
        # negative real part
        size = limit * rng.random()
        phase = rng.uniform(math.pi / 2, 3 * math.pi / 2)
        return int(size * math.cos(phase)), int(size * math.sin(phase))
    size = limit * rng.random() ** rng.choice([1, 3, 12, 30])
    phase = rng.uniform(-math.pi, math.pi)
    return int(size * math.cos(phase)), int(size * math.sin(phase))


def clamp_gamma(value):
    return max(-(1 << 39), min(MAX_SUM, value))


def random_sums(rng, thresh, null_level):
    kind = rng.random()
    top = rng.choice([37, 37, 38, 39])
    alpha = min(log_uniform(rng, top), MAX_SUM)
    beta = min(log_uniform(rng, top), MAX_SUM)
    if kind < 0.08:
        beta = alpha
    elif kind < 0.14:
        # near the null level: (norm >> 8) around L
        level = max(null_level, 1)
        beta = min(MAX_SUM, max(0, (level << 8) + rng.randint(-300, 300)))
        if rng.random() < 0.5:
            alpha, beta = beta, alpha
    elif kind < 0.17:
        alpha, beta = rng.choice([(0, 0), (0, beta), (alpha, 0), (rng.randint(0, 255), rng.randint(0, 255))])
    elif kind < 0.21:
        alpha = beta = MAX_SUM
        value = rng.choice([MAX_SUM, -MAX_SUM, -(1 << 39)])
        gamma = rng.choice([(value, 0), (0, value), (MAX_SUM // 2, -(MAX_SUM // 2)),
                            (-(1 << 38), -(1 << 38))])
        return alpha, beta, gamma[0], gamma[1]
    elif kind < 0.29:
        # gamma magnitude close to the rotate threshold b >> t
        b = max(alpha, beta) if rng.random() < 0.5 else min(alpha, beta)
        b = max(b, 1 << 20)
        gr, gi = gamma_for(rng, b, b)
        mag, _ = golden.gamma_polar(gr, gi)
        if mag > 0:
            b_new = max(0, (mag << thresh) + rng.randint(-(1 << thresh), 1 << thresh) * rng.choice([0, 1, 2]))
            b_new = min(b_new, MAX_SUM)
            a_new = min(MAX_SUM, max(b_new, (gr * gr + gi * gi) // max(b_new, 1) + 1))
            if gr * gr + gi * gi <= a_new * b_new:
                if rng.random() < 0.5:
                    return a_new, b_new, gr, gi
                return b_new, a_new, gr, gi
    gr, gi = gamma_for(rng, alpha, beta)
    return alpha, beta, clamp_gamma(gr), clamp_gamma(gi)


def column_sums(rng, rows):
    """Sums of two random columns, scaled as loaded parts."""
    x = [(rng.randint(-4096, 4096), rng.randint(-4096, 4096)) for _ in range(rows)]
    corr = rng.random() ** 4
    y = []
    for xr, xi in x:
        yr = int(corr * xr + (1 - corr) * rng.randint(-4096, 4096))
        yi = int(corr * xi + (1 - corr) * rng.randint(-4096, 4096))
        y.append((yr, yi))
    return model.evaluate(x, y)


def make_jobs(rng, count):
    jobs = []
    group = 0
    buffer = 0
    while len(jobs) < count:
        thresh = rng.choice([0, 1, 4, 8, 12, 12, 12, 12, 16, 20, 31])
        null_level = rng.choice([0, 1, 1, 1, 1, 1, 1, 1, 2, 1000, 1 << 20, (1 << 31), (1 << 32) - 1])
        buffer = rng.randint(0, 1)
        for _ in range(rng.choice([1, 1, 2, 3, 4, 6])):
            final = rng.random() < 0.12
            n = rng.randint(2, 16)
            if final:
                pairs = final_pass_pairs(n)
            else:
                rounds = circle_rounds(n)
                pairs = rounds[rng.randrange(len(rounds))]
            slot = rng.randrange(32)
            sums = []
            for p, q in pairs:
                if p == q:
                    alpha = min(log_uniform(rng, 39), MAX_SUM) if rng.random() < 0.8 else rng.randint(0, 600)
                    sums.append((alpha, alpha, alpha, 0))
                elif rng.random() < 0.2:
                    sums.append(column_sums(rng, rng.choice([16, 64, 256])))
                else:
                    sums.append(random_sums(rng, thresh, null_level))
            jobs.append(dict(group=group, slot=slot, final=final, buffer=buffer, pairs=pairs,
                             thresh=thresh, null_level=null_level, sums=sums))
            buffer ^= 1
        group += 1
    return jobs[:count]


COVER = defaultdict(int)


def cover(job, sums, d):
    alpha, beta, gre, gim = sums
    swap, rotate, a, b, a_null, b_null = d[:6]
    if job["final"]:
        COVER["final pair"] += 1
        COVER["final pair swapped by the text's reading"] += int(alpha < beta)
        return
    mag, phi = golden.gamma_polar(gre, -gim if swap else gim)
    edge = mag - (b >> job["thresh"])
    COVER["rotated"] += int(rotate)
    COVER["skipped, not null"] += int(not rotate and not b_null)
    COVER["b null"] += int(b_null)
    COVER["a null"] += int(a_null)
    COVER["mag - (b >> t) in -1..1, not null"] += int(abs(edge) <= 1 and not b_null)
    COVER["alpha == beta"] += int(alpha == beta)
    COVER["gamma zero"] += int(gre == 0 and gim == 0)
    COVER["gamma on an axis"] += int((gre == 0) != (gim == 0))
    COVER["negative real part, rotated"] += int(gre < 0 and rotate)
    COVER["phi beyond a quarter turn, rotated"] += int(abs(phi) > 1 << 22 and rotate)
    COVER["gamma part at or above 2^38"] += int(max(abs(gre), abs(gim)) >= 1 << 38)
    COVER["norm at or above 2^37"] += int(a >= 1 << 37)


def random_matrix(rng, chips):
    """One chip's 16 x 64 matrix per chip: full rank, low rank, or with weak and zero columns."""
    kind = rng.choice(["full", "low", "weak"])
    rows = 64 * chips
    basis = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(rows)] for _ in range(rng.randint(1, 15))]
    columns = []
    for _ in range(16):
        if kind == "full":
            values = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(rows)]
        else:
            weights = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in basis]
            values = [sum(w * b[r] for w, b in zip(weights, basis)) for r in range(rows)]
        scale = rng.choice([1.0, 1.0, 1.0, 0.1, 0.01, 0.0]) if kind == "weak" else 1.0
        columns.append([v * scale for v in values])
    peak = max(max(abs(v.real), abs(v.imag)) for column in columns for v in column) or 1.0
    gain = rng.choice([32767, 32767, 8000, 1000]) / peak
    return [[[(int(v.real * gain), int(v.imag * gain)) for v in column[64 * k:64 * (k + 1)]]
             for column in columns] for k in range(chips)]


def matrix_jobs(rng, count):
    """Every turn of model runs on random matrices, with their real full sums."""
    jobs = []
    for group in range(count):
        params = Params(thresh=rng.choice([8, 12, 12, 16]), null_level=rng.choice([1, 1, 64, 4096]),
                        sweep_limit=rng.choice([1, 2, 3, 10]))
        result = run_matrix(random_matrix(rng, rng.randint(1, 4)), params)
        slot = rng.randrange(16)
        buffer = rng.randint(0, 1)
        for turn in result.turn_log:
            jobs.append(dict(group=10 ** 6 + group, slot=slot, final=turn.final, buffer=buffer,
                             pairs=turn.pairs, thresh=params.thresh, null_level=params.null_level,
                             sums=turn.full, model=turn.decisions))
            buffer ^= 1
    return jobs


def expected(job):
    decs, writes, store = [], [], []
    for j, ((p, q), sums) in enumerate(zip(job["pairs"], job["sums"])):
        alpha, beta, gre, gim = sums
        d = golden.decide(alpha, beta, gre, gim, job["thresh"], job["null_level"], job["final"])
        swap, rotate, a, b, a_null, b_null, c, sre, sim = d
        if job["final"]:
            ref = (False, False, alpha, beta, (alpha >> 8) < job["null_level"],
                   (beta >> 8) < job["null_level"]) + golden.IDENTITY
        else:
            m = model.decide(alpha, beta, gre, gim, job["thresh"], job["null_level"])
            ref = (m.swap, m.rotate, m.a, m.b, m.a_null, m.b_null, m.c, m.sre, m.sim)
        if "model" in job and not job["final"]:
            turn = job["model"][j][2]
            if (turn.swap, turn.rotate, turn.c, turn.sre, turn.sim) != (swap, rotate, c, sre, sim):
                raise SystemExit(f"model run and golden differ on {sums}")
        if ref != d:
            raise SystemExit(f"golden and model differ on {sums} {job['thresh']} {job['null_level']}: {d} {ref}")
        cover(job, sums, d)
        decs.append((j, int(swap), int(rotate), int(a_null), int(b_null)))
        writes.append((job["slot"], p, a, int(a_null)))
        if q != p:
            writes.append((job["slot"], q, b, int(b_null)))
        store.append((j, int(swap), c & 0x3FFFF, sre & 0x3FFFF, sim & 0x3FFFF))
    return decs, writes, store


def write_stimulus(path, jobs, stall, latency):
    with open(path, "w") as f:
        f.write(f"{len(jobs)} {stall} {latency}\n")
        for job in jobs:
            p_bits = sum(p << 4 * j for j, (p, _) in enumerate(job["pairs"]))
            q_bits = sum(q << 4 * j for j, (_, q) in enumerate(job["pairs"]))
            f.write(f"{job['group']} {job['slot']} {len(job['pairs'])} {int(job['final'])} {job['buffer']} "
                    f"{p_bits:08x} {q_bits:08x} {job['thresh']} {job['null_level']:08x}\n")
            for sums in job["sums"]:
                f.write(" ".join(f"{v & ((1 << 40) - 1):010x}" for v in sums) + "\n")


def build(build_dir, rtl_dir, top, simulator="verilator"):
    sources = [os.path.join(rtl_dir, name) for name in RTL] + [os.path.join(HERE, top + ".sv")]
    if simulator == "iverilog":
        os.makedirs(build_dir, exist_ok=True)
        image = os.path.join(build_dir, top + ".vvp")
        subprocess.run(["iverilog", "-g2012", "-s", top, "-o", image] + sources, check=True,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return ["vvp", "-n", image]
    cmd = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", top, "--Mdir", build_dir, "-o", "sim"] + sources
    subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return [os.path.join(build_dir, "sim")]


def check(jobs, log_path):
    events = defaultdict(lambda: defaultdict(list))
    tb_errors = None
    concurrent = 0
    with open(log_path) as f:
        for line in f:
            fields = line.split()
            kind = fields[0]
            if kind == "E":
                tb_errors = int(fields[2])
                concurrent = int(fields[3])
                continue
            if kind == "T":
                return ["simulation timed out"], {}
            cycle, job = int(fields[1]), int(fields[2])
            values = fields[3:]
            if kind == "R":
                job = None
                values = [int(fields[2])]
            events[kind][job].append((cycle, values))
    errors = []
    if tb_errors != 0:
        errors.append(f"testbench errors: {tb_errors}")
    reads = [v[0] for _, v in events["R"][None]]
    expected_reads = [((job["slot"] & 15) << 3) | j for job in jobs for j in range(len(job["pairs"]))]
    if reads != expected_reads:
        errors.append("pending reads differ")
    stats = dict(pairs=0, rotated=0, swapped=0, nulls=0, finals=0, job_cycles=[], spacing=10 ** 9,
                 gaps=defaultdict(int), concurrent=concurrent)
    for k, job in enumerate(jobs):
        decs, writes, store = expected(job)
        got_decs = [tuple(int(v) for v in vals) for _, vals in events["D"][k]]
        got_writes = [(int(v[0]), int(v[1]), int(v[2], 16), int(v[3])) for _, v in events["N"][k]]
        got_store = [(int(v[0]), int(v[1]), int(v[2], 16), int(v[3], 16), int(v[4], 16)) for _, v in events["S"][k]]
        done = events["J"][k]
        accepted = events["A"][k]
        if got_decs != decs:
            errors.append(f"job {k}: decisions {got_decs} expected {decs}")
        if got_writes != writes:
            errors.append(f"job {k}: norm writes {got_writes} expected {writes}")
        if got_store != store:
            errors.append(f"job {k}: store {got_store} expected {store}")
        if len(done) != 1 or len(accepted) != 1:
            errors.append(f"job {k}: {len(accepted)} accepts, {len(done)} done pulses")
            continue
        last = max(c for c, _ in events["D"][k] + events["N"][k]) if events["D"][k] else 0
        if done[0][0] <= last:
            errors.append(f"job {k}: job_done before its last decision or write")
        if len(errors) > 20:
            break
        stats["pairs"] += len(decs)
        stats["rotated"] += sum(d[2] for d in decs)
        stats["swapped"] += sum(d[1] for d in decs)
        stats["nulls"] += sum(d[4] for d in decs)
        stats["finals"] += int(job["final"])
        stats["job_cycles"].append((len(decs), done[0][0] - accepted[0][0]))
        cycles = [c for c, _ in events["D"][k]]
        for a, b in zip(cycles, cycles[1:]):
            stats["spacing"] = min(stats["spacing"], b - a)
            stats["gaps"][b - a] += 1
            if b - a == 23:
                errors.append(f"job {k}: two pairs 23 cycles apart")
    return errors, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stall", type=int, default=30, help="percent of cycles with pend_rd_ready low")
    parser.add_argument("--latency", type=int, default=6, help="largest pending read latency")
    parser.add_argument("--matrices", type=int, default=0, help="also run every turn of this many model runs")
    parser.add_argument("--simulator", choices=["verilator", "iverilog"], default="verilator")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "angle", "tb_angle"))
    args = parser.parse_args()

    # booth product and scaled difference on their own, rounding ties included
    arith = build(os.path.join(args.build, "arith"), args.rtl, "tb_svd_angle_arith", args.simulator)
    result = subprocess.run(arith + ["+vectors=20000"], capture_output=True, text=True)
    summary = [line for line in result.stdout.splitlines() if line.startswith(("sigma", "ERROR"))]
    print("\n".join(summary))
    if result.returncode != 0 or "PASS" not in result.stdout:
        print("FAIL tb_svd_angle_arith")
        return 1

    rng = random.Random(args.seed)
    jobs = make_jobs(rng, args.jobs) + matrix_jobs(rng, args.matrices)
    os.makedirs(args.build, exist_ok=True)
    stim = os.path.join(args.build, f"stim_{args.seed}.txt")
    log = os.path.join(args.build, f"log_{args.seed}.txt")
    write_stimulus(stim, jobs, args.stall, args.latency)
    sim = build(args.build, args.rtl, "tb_svd_angle", args.simulator)
    result = subprocess.run(sim + [f"+stim={stim}", f"+log={log}"], capture_output=True, text=True)
    if result.returncode != 0:
        print("FAIL simulation stopped")
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return 1
    errors, stats = check(jobs, log)
    for line in errors[:20]:
        print("FAIL", line)
    if errors:
        return 1
    full = [c for n, c in stats["job_cycles"] if n == 8]
    print(f"PASS {len(jobs)} jobs ({stats['finals']} final), {stats['pairs']} pairs, "
          f"{stats['rotated']} rotated, {stats['swapped']} swapped, {stats['nulls']} with a null column")
    for name, value in COVER.items():
        print(f"  {name}: {value}")
    print(f"store reads in the cycle the other half was written: {stats['concurrent']}")
    print(f"decision spacing 22: {stats['gaps'][22]}, 24: {stats['gaps'][24]}, "
          f"more: {sum(v for g, v in stats['gaps'].items() if g > 24)}")
    print(f"min decision spacing {stats['spacing']} cycles, 8-pair job accept to done "
          f"{min(full) if full else '-'} to {max(full) if full else '-'} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
