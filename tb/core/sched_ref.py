#!/usr/bin/env python3
"""Checks a sched_tb log against the circle order and the sweep rules of the specification."""

import sys
from collections import defaultdict

COLS = 16
GROUP_MOD = 1 << 16
LEAD_RESET = 9
POS_HEAD, POS_MIDDLE, POS_TAIL = 1, 2, 3


def later(value, reference):
    """Serial number comparison over 16 bits: value comes after reference."""
    difference = (value - reference) % GROUP_MOD
    return 0 < difference < GROUP_MOD // 2


def own_next_group(seen, lead=LEAD_RESET):
    return (seen + lead) % GROUP_MOD


def raise_group(received, seen, seen_valid, lead=LEAD_RESET):
    """A middle chip's or the tail's value for a received sync."""
    own = own_next_group(seen, lead)
    return own if seen_valid and later(own, received) else received


def round_pairs(r, n):
    """Pairs of round r for n active columns, lower index first, idle pair skipped."""
    big = n + n % 2
    pairs = []
    for j in range(big // 2):
        if j == 0:
            a, b = r, big - 1
        else:
            a, b = (r + j) % (big - 1), (r - j) % (big - 1)
        if a >= n or b >= n:
            continue
        pairs.append((min(a, b), max(a, b)))
    return pairs


def final_pairs(n):
    pairs = round_pairs(0, n)
    if n % 2:
        used = {c for pair in pairs for c in pair}
        idle = [c for c in range(n) if c not in used]
        assert len(idle) == 1
        pairs.append((idle[0], idle[0]))
    return pairs


def check_circle_order():
    for n in range(2, COLS + 1):
        big = n + n % 2
        seen = set()
        for r in range(big - 1):
            pairs = round_pairs(r, n)
            assert len(pairs) == n // 2, (n, r, pairs)
            columns = [c for pair in pairs for c in pair]
            assert len(columns) == len(set(columns)), (n, r, pairs)
            seen.update(pairs)
        assert len(seen) == n * (n - 1) // 2, n
        assert sorted(c for pair in final_pairs(n) for c in set(pair)) == list(range(n))


def decide(matrix, turn, p, q, final, threshold, rotate_turns, swap_turns):
    p_null = p >= threshold
    q_null = q >= threshold
    rotate = (not final and turn < rotate_turns and not p_null and not q_null
              and (p + q + turn) % 3 != 0)
    swap = not final and turn < swap_turns and (3 * p + q + turn) % 5 == 0
    return rotate, swap, p_null, q_null


def expected_life(matrix, slot, threshold, rotate_turns, swap_turns, limit):
    """Command and job sequence of one matrix, and its rank and sweeps."""
    cmds = []
    jobs = []
    n = COLS
    desc = (0, COLS, False)
    nulls = [False] * COLS
    sweeps = 0
    rotated = swapped = False

    def pairs_of(d):
        return final_pairs(d[1]) if d[2] else round_pairs(d[0], d[1])

    used = set()
    cmds += [(0, p, q, 0, 0, 0) for p, q in pairs_of(desc)]
    eval_turn = 0
    turn = 1
    while True:
        pairs = pairs_of(desc)
        used.add((desc[1], desc[2]))
        jobs.append((len(pairs), int(desc[2]), eval_turn, pairs))
        decisions = [decide(matrix, eval_turn, p, q, desc[2], threshold, rotate_turns, swap_turns)
                     for p, q in pairs]
        for (p, q), (rot, swp, pn, qn) in zip(pairs, decisions):
            nulls[q] = qn
            nulls[p] = pn
        job_rotated = any(d[0] for d in decisions)
        job_swapped = any(d[1] for d in decisions)
        r, n, final = desc
        big = n + n % 2
        depart = False
        last = False
        nxt = None
        if final:
            depart = True
        elif r < big - 2:
            nxt = (r + 1, n, False)
            rotated |= job_rotated
            swapped |= job_swapped
        else:
            sweeps += 1
            sweep_rotated = rotated or job_rotated
            sweep_swapped = swapped or job_swapped
            rotated = swapped = False
            live = max([c + 1 for c in range(COLS) if not nulls[c]], default=0)
            if not sweep_rotated and not sweep_swapped:
                depart = True
            elif sweeps >= limit:
                nxt = (0, n, True)
            elif live < 2:
                if job_swapped:
                    last = True
                else:
                    depart = True
            else:
                nxt = (0, live, False)
        if depart:
            break
        for j, ((p, q), d) in enumerate(zip(pairs, decisions)):
            code = (slot << 7) | ((eval_turn % 16) << 3) | j
            cmds.append((1, p, q, int(d[1]), code, eval_turn % (1 << 18)))
        if last:
            used.add((n, "last"))
            break
        desc = nxt
        cmds += [(0, p, q, 0, 0, 0) for p, q in pairs_of(desc)]
        eval_turn = turn
        turn += 1
    rank = COLS - sum(nulls)
    return cmds, jobs, rank, sweeps, used


def check_agreement(log):
    """agree_tb: the head's sync, a middle chip's sync and the tail's start for each case."""
    errors = []
    cases = 0
    with open(log) as f:
        for line in f:
            w = line.split()
            if not w or w[0] != "agree":
                continue
            case, where, lead, seen, valid, received, sent, base = map(int, w[1:9])
            cases += 1
            if where == POS_HEAD:
                want = own_next_group(seen, lead) if valid else -1
            else:
                want = raise_group(received, seen, valid, lead)
            if sent != want:
                errors.append(f"case {case}: position {where} lead {lead} seen {seen} ({valid}) received "
                              f"{received} sent {sent}, want {want}")
            if where == POS_TAIL and base != want:
                errors.append(f"case {case}: tail took {base} as its first group, want {want}")
    print(f"{log}: {cases} agreement cases")
    if cases == 0:
        errors.append("no agreement case in the log")
    for e in errors[:20]:
        print("FAIL", e)
    if errors:
        sys.exit(1)


def main():
    log = sys.argv[1]
    if "--agree" in sys.argv:
        check_agreement(log)
        return
    need_watchdog = "--watchdog" in sys.argv
    check_circle_order()
    limit = None
    loads = {}
    order = []
    cmds = defaultdict(list)
    cmd_cycles = []
    jobs = defaultdict(list)
    outs = []
    watchdog = None
    end = None
    errors = []
    with open(log) as f:
        for line in f:
            w = line.split()
            if not w:
                continue
            if w[0] == "limit":
                limit = int(w[1])
            elif w[0] == "load":
                m, slot, thr, rot, swp = map(int, w[2:7])
                loads[m] = (slot, thr, rot, swp)
                order.append(m)
            elif w[0] == "cmd":
                cyc, m, slot, rotate, p, q, swap, c, sre = map(int, w[1:10])
                cmds[m].append((rotate, p, q, swap, c, sre))
                cmd_cycles.append(cyc)
                if m < 0:
                    errors.append(f"command for an empty slot at cycle {cyc}")
            elif w[0] == "job":
                cyc, m, slot, count, final, turn = map(int, w[1:7])
                plist, qlist = int(w[7], 16), int(w[8], 16)
                pairs = [((plist >> (4 * j)) & 15, (qlist >> (4 * j)) & 15) for j in range(count)]
                jobs[m].append((count, final, turn, pairs))
            elif w[0] == "out":
                cyc, m, slot, group, rank, sweeps = map(int, w[1:7])
                outs.append((m, group, rank, sweeps))
            elif w[0] == "watchdog":
                watchdog = int(w[1])
            elif w[0] == "end":
                end = list(map(int, w[1:5]))

    done = {o[0]: o for o in outs}
    covered = set()
    for m in order:
        slot, thr, rot, swp = loads[m]
        want_cmds, want_jobs, rank, sweeps, used = expected_life(m, slot, thr, rot, swp, limit)
        got_cmds = cmds[m]
        got_jobs = jobs[m]
        if m in done:
            if got_cmds != want_cmds:
                first = next((i for i, (a, b) in enumerate(zip(got_cmds, want_cmds)) if a != b),
                             min(len(got_cmds), len(want_cmds)))
                errors.append(f"matrix {m}: command {first} differs: got "
                              f"{got_cmds[first:first + 2]} want {want_cmds[first:first + 2]}"
                              f" ({len(got_cmds)} against {len(want_cmds)})")
            got_job_view = [(c, f, t, p) for c, f, t, p in got_jobs]
            if got_job_view != want_jobs:
                errors.append(f"matrix {m}: jobs differ")
            _, group, got_rank, got_sweeps = done[m]
            if (got_rank, got_sweeps) != (rank, sweeps):
                errors.append(f"matrix {m}: rank {got_rank} sweeps {got_sweeps}, want {rank} {sweeps}")
            if group != 1000 + m % 1000:
                errors.append(f"matrix {m}: group {group}")
            covered |= used
        else:
            if got_cmds != want_cmds[:len(got_cmds)]:
                errors.append(f"dropped matrix {m}: commands are not a prefix of its life")
    out_order = [o[0] for o in outs]
    if out_order != [m for m in order if m in done]:
        errors.append("matrices left out of load order")
    if need_watchdog:
        if watchdog is None:
            errors.append("no watchdog")
        else:
            before = [c for c in cmd_cycles if c < watchdog]
            if before and watchdog - max(before) < 8000:
                errors.append(f"watchdog {watchdog - max(before)} cycles after the last command")
    elif watchdog is not None:
        errors.append(f"unexpected watchdog at {watchdog}")
    busy, first, last = end[1], end[2], end[3]
    rounds = sorted({n for n, f in covered if f is False})
    finals = sorted({n for n, f in covered if f is True})
    lasts = sorted({n for n, f in covered if f == "last"})
    print(f"{log}: {len(done)} matrices checked, {sum(len(v) for v in cmds.values())} commands, "
          f"partition busy {100.0 * busy / max(1, last - first):.1f}%")
    print(f"  rounds evaluated at n = {rounds}")
    print(f"  final passes at n = {finals}")
    print(f"  swaps applied before leaving with n below 2, at n = {lasts}")
    for e in errors[:20]:
        print("FAIL", e)
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
