#!/usr/bin/env python3
"""Checks a link_tb log: every chip runs each matrix exactly as the specification's rules say."""

import sys
from collections import defaultdict

from sched_ref import LEAD_RESET, check_circle_order, expected_life, later, own_next_group, raise_group

# a frame start within this many cycles of a start word may fall on either side of the check
EDGE = 3


def option(name, default):
    for arg in sys.argv:
        if arg.startswith(name + "="):
            return int(arg.split("=", 1)[1])
    return default


def check_agreements(chips, lead, frames, steps, sent, lates, drops, expect_late, errors):
    """Own next groups in every sync and start, and the late-start rule of every agreement."""
    # what each chip must send for each sync it started or took, in order; a restart in the same
    # cycle voids it
    want = defaultdict(list)
    head_syncs = []
    for cycle, chip, step, values in sorted(steps):
        if cycle in drops[chip]:
            continue
        if step == "sync_due":
            seen, valid = values
            want[chip, "sync"].append((cycle, own_next_group(seen, lead)))
            head_syncs.append(cycle)
        elif step == "sync_take":
            received, seen, valid = values
            kind = "start" if chip == chips - 1 else "sync"
            want[chip, kind].append((cycle, raise_group(received, seen, valid, lead)))
        elif step == "start_take" and 0 < chip < chips - 1:
            want[chip, "start"].append((cycle, values[0]))
    for (chip, kind), words in sent.items():
        queue = want[chip, kind]
        for cycle, value in words:
            while queue and any(queue[0][0] < d <= cycle for d in drops[chip]):
                queue.pop(0)
            if not queue:
                errors.append(f"chip {chip} sent {kind} {value} at cycle {cycle} without a reason")
                continue
            _, expected = queue.pop(0)
            if value != expected:
                errors.append(f"chip {chip} sent {kind} {value} at cycle {cycle}, want {expected} (lead {lead})")

    # a head or middle chip restarts on a start exactly when its frame of that group has begun
    outcomes = defaultdict(int)
    late_rule = []
    for cycle, chip, step, values in sorted(steps):
        if step != "start_take":
            continue
        group = values[0]
        begun = [c for c, g in frames[chip] if c <= cycle + EDGE and not later(group, g)]
        late = [c for c in lates[chip] if cycle < c <= cycle + 4]
        if begun and begun[-1] < cycle - EDGE and not late:
            errors.append(f"chip {chip} took start({group}) at cycle {cycle} after that frame began at "
                          f"{begun[-1]}, and did not restart")
        if not begun and late:
            errors.append(f"chip {chip} restarted on start({group}) at cycle {cycle} before that frame began")
        if chip == 0:
            outcomes["late at the head" if late else "agreed"] += 1
            syncs = [c for c in head_syncs if c < cycle]
            if syncs:
                late_rule.append((cycle - syncs[-1], cycle, group, bool(late)))
        elif late:
            outcomes[f"late at chip {chip}"] += 1

    # the rule: (LEAD - 1) x F > T + S + 2, with F the shortest frame time and S the largest skew
    # between the chips' starts of one group, over the groups from the head's sync to G
    by_group = defaultdict(dict)
    for chip in frames:
        for c, g in frames[chip]:
            by_group[g][chip] = c
    measured = []
    for trip, cycle, group, late in late_rule:
        window = [(group - k) % 65536 for k in range(lead + 2)]
        starts = [by_group[g] for g in window if len(by_group[g]) == chips]
        skew = max((max(v.values()) - min(v.values()) for v in starts), default=0)
        times = [by_group[a][chip] - by_group[b][chip] for a, b in zip(window, window[1:])
                 for chip in range(chips) if chip in by_group[a] and chip in by_group[b]]
        if not times:
            errors.append(f"no frame times around the agreement at cycle {cycle}")
            continue
        shortest = min(times)
        met = (lead - 1) * shortest > trip + skew + 2
        measured.append((trip, shortest, skew, met))
        if late and met:
            errors.append(f"late start at cycle {cycle} although (lead - 1) x {shortest} > {trip} + {skew} + 2")
    summary = ", ".join(f"{k} {v}" for k, v in sorted(outcomes.items()))
    print(f"  lead {lead}, round trip, shortest frame, skew and rule at the head's starts "
          f"{sorted(set(measured))}: {summary}")
    if expect_late:
        if outcomes["agreed"]:
            errors.append(f"{outcomes['agreed']} agreements held, where every one must end in a late start")
        if sum(v for k, v in outcomes.items() if k.startswith("late")) < 3:
            errors.append("fewer than three agreements ended in a late start")


def main():
    log = sys.argv[1]
    need_watchdog = "--watchdog" in sys.argv
    need_errors = "--errors" in sys.argv
    expect_late = "--late" in sys.argv
    # --agreements=N: malformed words were sent after the first N agreements; each must give one
    # chain error at the chip that took it, and nothing else may
    agreements = option("--agreements", 0)
    injections = defaultdict(int)
    lead = option("--lead", LEAD_RESET)
    check_circle_order()
    chips = limit = None
    loads = defaultdict(dict)
    cmds = defaultdict(lambda: defaultdict(list))
    jobs = defaultdict(lambda: defaultdict(list))
    outs = defaultdict(list)
    agreed = defaultdict(list)
    chain_errors = defaultdict(int)
    drops = defaultdict(int)
    watchdogs = defaultdict(int)
    synced = defaultdict(bool)
    frames = defaultdict(list)
    steps = []
    sent = defaultdict(list)
    lates = defaultdict(list)
    drop_cycles = defaultdict(set)
    errors = []
    with open(log) as f:
        for line in f:
            w = line.split()
            if not w:
                continue
            kind = w[0]
            if kind == "setup":
                chips, limit = int(w[1]), int(w[2])
                continue
            chip = int(w[1])
            if kind == "load":
                group, thr, rot, swp = map(int, w[3:7])
                loads[chip][group] = (thr, rot, swp, agreed[chip][-1] if agreed[chip] else None)
            elif kind == "cmd":
                group, slot, rotate, p, q, swap, c, sre = map(int, w[3:11])
                cmds[chip][group].append((rotate, p, q, swap, c, sre))
            elif kind == "job":
                group, count, final, turn = map(int, w[3:7])
                plist, qlist = int(w[7], 16), int(w[8], 16)
                pairs = [((plist >> (4 * j)) & 15, (qlist >> (4 * j)) & 15) for j in range(count)]
                jobs[chip][group].append((count, final, turn, pairs))
            elif kind == "out":
                group, rank, sweeps = map(int, w[3:6])
                outs[chip].append((group, rank, sweeps))
            elif kind == "agreed":
                agreed[chip].append(int(w[3]))
                # a head or middle chip agrees only on the start that answers a sync it sent or
                # passed on since its last restart
                if chips > 1 and chip < chips - 1 and not synced[chip]:
                    errors.append(f"chip {chip} agreed at cycle {w[2]} without a sync since its restart")
                synced[chip] = False
            elif kind == "sync":
                synced[chip] = True
                sent[chip, "sync"].append((int(w[2]), int(w[3])))
            elif kind == "start":
                sent[chip, "start"].append((int(w[2]), int(w[3])))
            elif kind in ("sync_due", "sync_take", "start_take"):
                steps.append((int(w[2]), chip, kind, tuple(map(int, w[3:]))))
            elif kind == "frame":
                frames[chip].append((int(w[2]), int(w[3])))
            elif kind == "late":
                lates[chip].append(int(w[2]))
            elif kind == "error":
                chain_errors[chip] += 1
            elif kind == "drop":
                drops[chip] += 1
                drop_cycles[chip].add(int(w[2]))
                synced[chip] = False
            elif kind == "watchdog":
                watchdogs[chip] += 1
            elif kind == "inject":
                injections[chip] += 1
            elif kind not in ("partial_error", "full_error", "lost"):
                errors.append(f"unparsed log line: {line.strip()}")

    check_agreements(chips, lead, frames, steps, sent, lates, drop_cycles, expect_late, errors)
    if expect_late and any(outs.values()):
        errors.append("matrices were output, where the chain must never start")
    if need_watchdog and not any(watchdogs.values()):
        errors.append("no watchdog restart")
    if need_errors and not any(chain_errors.values()):
        errors.append("no chain error")
    reference = None
    for chip in range(chips):
        if not agreed[chip]:
            errors.append(f"chip {chip} never agreed on a first group")
            continue
        if agreements:
            if chain_errors[chip] != injections[chip]:
                errors.append(f"chip {chip}: {chain_errors[chip]} chain errors for {injections[chip]} malformed words")
        elif chain_errors[chip] and not need_errors:
            errors.append(f"chip {chip}: {chain_errors[chip]} chain errors")
        if watchdogs[chip] and not need_watchdog:
            errors.append(f"chip {chip}: {watchdogs[chip]} watchdog restarts")
        for group, rank, sweeps in outs[chip]:
            thr, rot, swp, base = loads[chip][group]
            slot = (group - base) % 16
            want_cmds, want_jobs, want_rank, want_sweeps, _ = expected_life(group, slot, thr, rot, swp, limit)
            if cmds[chip][group] != want_cmds:
                got = cmds[chip][group]
                first = next((i for i, (a, b) in enumerate(zip(got, want_cmds)) if a != b),
                             min(len(got), len(want_cmds)))
                errors.append(f"chip {chip} group {group}: command {first} differs: got {got[first:first + 2]}"
                              f" want {want_cmds[first:first + 2]}")
            if jobs[chip][group] != want_jobs:
                errors.append(f"chip {chip} group {group}: jobs differ")
            if (rank, sweeps) != (want_rank, want_sweeps):
                errors.append(f"chip {chip} group {group}: rank {rank} sweeps {sweeps}, want "
                              f"{want_rank} {want_sweeps}")
        if reference is None:
            reference = outs[chip]
        else:
            common = min(len(reference), len(outs[chip]))
            if outs[chip][:common] != reference[:common]:
                errors.append(f"chip {chip} output differs from chip 0")
    # after a fault the chips may pass through different agreements, but they end on the same one
    bases = {agreed[c][-1] for c in range(chips) if agreed[c]}
    if len(bases) > 1 and not expect_late:
        errors.append(f"chips ended on different first groups {bases}")
    if agreements and (sum(injections.values()) != agreements or len(agreed[0]) <= agreements):
        errors.append(f"{sum(injections.values())} malformed words and {len(agreed[0])} agreements at chip 0, "
                      f"want {agreements} and more than {agreements}")
    bases = sorted({g for c in range(chips) for g in agreed[c]})
    print(f"{log}: {chips} chips, first group {sorted(bases)}, {len(reference or [])} matrices out per chip, "
          f"drops {[drops[c] for c in range(chips)]}")
    for group in sorted(set().union(*(cmds[c].keys() for c in range(chips)))):
        streams = [cmds[c][group] for c in range(chips) if group in cmds[c]]
        shortest = min(len(x) for x in streams)
        if any(x[:shortest] != streams[0][:shortest] for x in streams):
            errors.append(f"group {group}: chips issued different commands")
    for e in errors[:20]:
        print("FAIL", e)
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
