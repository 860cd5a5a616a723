#!/usr/bin/env python3
"""Stimulus and expected results for the svd_partition unit testbench."""

import argparse
import math
import os
import random

SUM_MASK = (1 << 35) - 1

KIND_ITEM = 1
KIND_BARRIER = 2
KIND_END = 3


def s16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def sat16(v):
    return max(-32768, min(32767, v))


def round16(v):
    return (v + (1 << 15)) >> 16


def pack_word(parts):
    word = 0
    for i, v in enumerate(parts):
        word |= (v & 0xFFFF) << (16 * i)
    return word


class Partition:
    """Contents of one partition: [slot][column][row] -> (re, im)."""

    def __init__(self):
        self.mem = [[[(0, 0)] * 16 for _ in range(16)] for _ in range(16)]
        self.saturated = 0

    def load(self, slot, col, row_pair, word):
        parts = [s16(word >> (16 * i)) for i in range(4)]
        self.mem[slot][col][2 * row_pair] = (parts[0], parts[1])
        self.mem[slot][col][2 * row_pair + 1] = (parts[2], parts[3])

    def evaluate(self, slot, p, q):
        alpha = beta = gamma_re = gamma_im = 0
        for r in range(16):
            xr, xi = self.mem[slot][p][r]
            yr, yi = self.mem[slot][q][r]
            alpha += xr * xr + xi * xi
            beta += yr * yr + yi * yi
            gamma_re += xr * yr + xi * yi
            gamma_im += xr * yi - xi * yr
        return [v & SUM_MASK for v in (alpha, beta, gamma_re, gamma_im)]

    def rotate(self, slot, p, q, swap, c, sre, sim):
        new_x = []
        new_y = []
        # a swap exchanges the columns' roles: x from q, y from p
        x_col, y_col = (q, p) if swap else (p, q)
        for r in range(16):
            xr, xi = self.mem[slot][x_col][r]
            yr, yi = self.mem[slot][y_col][r]
            exact = [
                round16(c * xr + sre * yr + sim * yi),
                round16(c * xi + sre * yi - sim * yr),
                round16(c * yr - sre * xr + sim * xi),
                round16(c * yi - sre * xi - sim * xr),
            ]
            out = [sat16(v) for v in exact]
            self.saturated += sum(1 for a, b in zip(exact, out) if a != b)
            new_x.append((out[0], out[1]))
            new_y.append((out[2], out[3]))
        self.mem[slot][p] = new_x
        self.mem[slot][q] = new_y

    def output(self, slot, col, recip, shift):
        words = []
        for rp in range(8):
            (r0, i0), (r1, i1) = self.mem[slot][col][2 * rp], self.mem[slot][col][2 * rp + 1]
            parts = [sat16((v * recip + ((1 << shift) >> 1)) >> shift) for v in (r0, i0, r1, i1)]
            words.append(pack_word(parts))
        return words


class Program:
    def __init__(self, part_id):
        self.part_id = part_id
        self.loads = []
        self.cmds = []
        self.outs = []
        self.sums = []
        self.words = []
        self.model = Partition()

    def barrier(self):
        for channel in (self.loads, self.cmds, self.outs):
            channel.append(KIND_BARRIER << 124)

    def end(self):
        for channel in (self.loads, self.cmds, self.outs):
            channel.append(KIND_END << 124)

    def load(self, slot, col, row_pair, word, part=None):
        part = self.part_id if part is None else part
        if part == self.part_id:
            self.model.load(slot, col, row_pair, word)
        self.loads.append((KIND_ITEM << 124) | (part << 122) | (slot << 117) | (col << 113)
                          | (row_pair << 110) | word)

    def command(self, rotate, slot, p, q, swap=0, c=65536, sre=0, sim=0):
        if rotate:
            self.model.rotate(slot, p, q, swap, c, sre, sim)
        else:
            self.sums.extend(self.model.evaluate(slot, p, q))
        self.cmds.append((KIND_ITEM << 124) | (rotate << 123) | (slot << 118) | (p << 114)
                         | (q << 110) | (swap << 109) | ((c & 0x3FFFF) << 90)
                         | ((sre & 0x3FFFF) << 72) | ((sim & 0x3FFFF) << 54))

    def output(self, slot, col, recip, shift):
        self.words.extend(self.model.output(slot, col, recip, shift))
        self.outs.append((KIND_ITEM << 124) | (slot << 119) | (col << 115) | (recip << 97)
                         | (shift << 92))


def random_angle_set(rng):
    """c, sre, sim of a real rotation, as the angle unit would produce them."""
    theta = rng.uniform(0.0, math.pi / 4)
    phi = rng.uniform(-math.pi, math.pi)
    c = round(math.cos(theta) * 65536)
    s = math.sin(theta)
    return c, round(s * math.cos(phi) * 65536), round(s * math.sin(phi) * 65536)


def circle_round(n, r):
    big_n = n + (n & 1)
    pairs = []
    for j in range(big_n // 2):
        if j == 0:
            a, b = r, big_n - 1
        else:
            a, b = (r + j) % (big_n - 1), (r - j) % (big_n - 1)
        if max(a, b) >= n:
            continue
        pairs.append((min(a, b), max(a, b)))
    return pairs


def realistic_word(rng):
    return pack_word([rng.randint(-4096, 4096) for _ in range(4)])


def full_range_word(rng):
    corner = [-32768, 32767, -1, 0]
    return pack_word([rng.choice(corner) if rng.random() < 0.2 else rng.randint(-32768, 32767)
                      for _ in range(4)])


def reciprocal(rng):
    if rng.random() < 0.1:
        return 0, 4
    return rng.randint(1 << 17, (1 << 18) - 1), rng.randint(4, 23)


def build(seed, part_id, turns):
    rng = random.Random(seed)
    prog = Program(part_id)
    others = [p for p in range(4) if p != part_id]
    stress_slot = 15

    # every slot, with words for the other partitions in between
    for slot in range(16):
        for col in range(16):
            for rp in range(8):
                word = full_range_word(rng) if slot == stress_slot else realistic_word(rng)
                prog.load(slot, col, rp, word)
                if rng.random() < 0.1:
                    prog.load(slot, col, rp, full_range_word(rng), part=rng.choice(others))
    prog.barrier()

    # isolated commands for the latency figures
    prog.command(0, 0, 0, 1)
    prog.barrier()
    prog.output(1, 0, *reciprocal(rng))
    prog.barrier()

    for _ in range(turns):
        slot = rng.randrange(15)
        n = rng.choice([2, 3, 4, 5, 8, 16])
        first = rng.randrange(n - 1)
        for r in range(first, min(first + rng.randint(1, 3), n - 1)):
            for p, q in circle_round(n, r):
                if rng.random() < 0.15:
                    prog.command(1, slot, p, q, swap=rng.randint(0, 1))
                else:
                    prog.command(1, slot, p, q, rng.randint(0, 1), *random_angle_set(rng))
            for p, q in circle_round(n, (r + 1) % (n - 1 + (n & 1))):
                prog.command(0, slot, p, q)
        # rotation then evaluation of the same pair, and p == q
        p, q = rng.sample(range(16), 2)
        prog.command(1, slot, p, q, rng.randint(0, 1), *random_angle_set(rng))
        prog.command(0, slot, p, q)
        prog.command(0, slot, q, q)
        prog.command(1, slot, q, p, rng.randint(0, 1), *random_angle_set(rng))
        prog.command(0, slot, p, rng.randrange(16))

        # loads and outputs on the same bank and on others
        bank_mates = [s for s in range(16) if s % 4 == slot % 4 and s not in (slot, stress_slot)]
        load_slot = rng.choice(bank_mates)
        out_choices = [s for s in range(16) if s not in (slot, load_slot, stress_slot)]
        out_slots = [rng.choice([s for s in bank_mates if s != load_slot]), rng.choice(out_choices)]
        for _ in range(rng.randint(4, 24)):
            prog.load(load_slot, rng.randrange(16), rng.randrange(8), realistic_word(rng))
            if rng.random() < 0.3:
                prog.load(load_slot, rng.randrange(16), rng.randrange(8), full_range_word(rng),
                          part=rng.choice(others))
        for out_slot in out_slots:
            for _ in range(rng.randint(1, 3)):
                prog.output(out_slot, rng.randrange(16), *reciprocal(rng))
        prog.barrier()

    if prog.model.saturated:
        raise SystemExit("rotation of port data saturated")

    # full-range data and coefficients on one slot
    for _ in range(24):
        p, q = rng.sample(range(16), 2)
        prog.command(0, stress_slot, p, q)
        # sigma never takes the most negative code, which a swap could not negate
        coefs = [rng.choice([low, 131071]) if rng.random() < 0.2
                 else rng.randint(low, 131071) for low in (-131072, -131071, -131071)]
        prog.command(1, stress_slot, p, q, rng.randint(0, 1), *coefs)
        prog.command(0, stress_slot, q, p)
    prog.barrier()
    for col in range(16):
        prog.output(stress_slot, col, *reciprocal(rng))
    prog.barrier()

    # every column of a few slots
    for slot in rng.sample(range(15), 3):
        for col in range(16):
            prog.output(slot, col, *reciprocal(rng))
    prog.barrier()
    prog.end()
    return prog


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for v in values:
            f.write(f"{v:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--part-id", type=int, default=1)
    parser.add_argument("--turns", type=int, default=30)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected sum and one expected word")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prog = build(args.seed, args.part_id, args.turns)
    rng = random.Random(args.seed + 1000)
    if args.corrupt:
        prog.sums[rng.randrange(len(prog.sums))] ^= 1 << rng.randrange(35)
        prog.words[rng.randrange(len(prog.words))] ^= 1 << rng.randrange(64)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "load.hex"), prog.loads, 32)
    write_hex(os.path.join(args.out, "cmd.hex"), prog.cmds, 32)
    write_hex(os.path.join(args.out, "out.hex"), prog.outs, 32)
    write_hex(os.path.join(args.out, "sums.hex"), prog.sums, 9)
    write_hex(os.path.join(args.out, "words.hex"), prog.words, 16)
    with open(os.path.join(args.out, "counts.txt"), "w") as f:
        f.write(f"{len(prog.loads)} {len(prog.cmds)} {len(prog.outs)} "
                f"{len(prog.sums)} {len(prog.words)}\n")
    print(f"seed {args.seed} part {args.part_id}: {len(prog.loads)} loads, "
          f"{len(prog.cmds)} commands, {len(prog.outs)} outputs, "
          f"{len(prog.sums) // 4} evaluations, {len(prog.words)} words")


if __name__ == "__main__":
    main()
