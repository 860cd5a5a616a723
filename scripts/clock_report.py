#!/usr/bin/env python3
"""Clock arrival at the port registers, and skew and insertion delay over every flop and macro clock pin,
of one level's database after clock tree synthesis."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = Path(FLOW_HOME) / "platforms" / "asap7"
PORT_SHARE = 0.05
# more sinks on one net than the tree builder puts on a leaf
LEAF_LIMIT = 100
CORNERS = {"slow": "SS", "fast": "FF"}
GROUPS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
          ("SIMPLE", "211120.lib.gz"))

MEASURE_TCL = r"""
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db {%(odb)s}
set ::clock_tree_built 1
read_sdc {%(sdc)s}
source {%(rc)s}
set spef {%(spef)s}
if {$spef ne ""} {
  # a flat layout can carry slashes in its names, so the file names its divider
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::worst_slack_cmd max

set out [open {%(out)s} w]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    puts $out "CLOCK [get_name $clock] [get_property $clock period] [get_full_name [lindex [$clock sources] 0]]"
  }
}

# flops, and the clock pins of macros and blocks
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin flop]
}
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
foreach block $blocks {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $block" *] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      dict set sinks [get_full_name $pin] [list $pin macro]
    }
  }
}

# registers and macros on paths from and to the ports, outside the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set on_ports {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} {
    dict set on_ports [get_full_name [$pin instance]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} {
    dict set on_ports [get_full_name [$pin instance]] 1
  }
}

# the clock arrival of the rising edge, early and late
dict for {name entry} $sinks {
  lassign $entry pin kind
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    puts $out "UNCLOCKED $kind $name"
    continue
  }
  set clocks [get_property $pin clocks]
  set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "-"}]
  set port [dict exists $on_ports [get_full_name [$pin instance]]]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  puts $out "SINK $clock $kind $port [get_full_name [get_nets -of_objects $pin]] [$early arrival] [$late arrival] $name $ref"
}
close $out
"""


class Failed(Exception):
    pass


def libraries(corner, extra):
    stem = CORNERS[corner]
    platform = PLATFORM / "lib" / "NLDM"
    found = [platform / f"asap7sc7p5t_{group}_{vt}_{stem}_nldm_{date}" for vt in ("RVT", "LVT", "SLVT") for group, date in GROUPS]
    for pattern in extra:
        matches = sorted(glob.glob(pattern.format(corner=corner)))
        if not matches:
            raise Failed(f"no Liberty file matches {pattern.format(corner=corner)}")
        found += [Path(match) for match in matches]
    for path in found:
        if not path.is_file():
            raise Failed(f"missing Liberty file {path}")
    return found


def measure(args, corner, out):
    dump = out / f"sinks_{corner}.txt"
    script = out / f"measure_{corner}.tcl"
    log = out / f"measure_{corner}.log"
    if dump.exists():
        dump.unlink()
    spef = os.path.abspath(args.spef.format(corner=CORNERS[corner])) if args.spef else ""
    if spef and not os.path.isfile(spef):
        raise Failed(f"missing parasitics {spef}")
    script.write_text(MEASURE_TCL % {
        "libs": " ".join(str(lib) for lib in libraries(corner, args.lib)), "odb": os.path.abspath(args.odb),
        "sdc": os.path.abspath(args.sdc), "rc": os.path.abspath(args.rc), "spef": spef, "out": dump})
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                            env=environment)
    log.write_text(result.stdout + result.stderr)
    if result.returncode or not dump.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line or "ERROR" in line]
        raise Failed(f"openroad could not time {args.odb} at the {corner} corner: {' '.join(errors[-2:])} (see {log})")
    return dump.read_text().splitlines()


def block_insertion(corner, patterns, blocks):
    """The mean clock insertion of each named block's flops behind its clock pins, in seconds, which the top's
    tree allows for. flow/common/abstract.tcl writes it in ps beside the block's timing view (NAME_CORNER.insertion),
    since the view gives only the earliest and latest."""
    found = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern.format(corner=corner))):
            text = Path(path).read_text()
            for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                name = cell.group(1)
                if name not in blocks:
                    continue
                end = text.find("\n  cell", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                clocks = [pin.group(1) for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bclock\s*:\s*true",
                                                              body)]
                if not clocks:
                    raise Failed(f"{path}: no clock pin on block {name}")
                side = Path(path).with_suffix(".insertion")
                if not side.is_file():
                    raise Failed(f"no mean insertion for block {name} at the {corner} corner ({side} is missing)")
                try:
                    picoseconds = float(side.read_text().strip())
                except ValueError:
                    raise Failed(f"{side}: no insertion in ps")
                if picoseconds <= 0:
                    raise Failed(f"{side}: insertion {picoseconds} ps")
                for pin in clocks:
                    found[(name, pin)] = picoseconds * 1e-12
    for block in blocks:
        if not any(name == block for name, _ in found):
            raise Failed(f"no mean insertion for block {block} at the {corner} corner (no view names it)")
    return found


def judge(lines, corner, report, insertion=None):
    insertion = insertion or {}
    clocks = {}
    sinks = defaultdict(list)
    unclocked = []
    for line in lines:
        fields = line.split()
        if fields[0] == "CLOCK":
            clocks[fields[1]] = (float(fields[2]), fields[3])
        elif fields[0] == "SINK":
            clock, kind, port, net, early, late, name, ref = fields[1:9]
            # a hardened block's clock pin counts with its flops' insertion behind it
            behind = insertion.get((ref, name.rsplit("/", 1)[-1]), 0.0)
            sinks[clock].append((name, kind, port == "1", net, ((float(early) + float(late)) / 2 + behind) * 1e12))
        elif fields[0] == "UNCLOCKED":
            unclocked.append(fields[2])
    if not clocks:
        raise Failed("the constraints define no clock")

    failures = []
    rows = []
    for clock, (period, source) in sorted(clocks.items()):
        members = sinks.get(clock, [])
        if not members:
            failures.append(f"{corner} {clock}: no sink")
            continue
        loads = Counter(net for _, _, _, net, _ in members)
        net, load = loads.most_common(1)[0]
        if load > LEAF_LIMIT:
            failures.append(f"{corner} {clock}: {load} sinks on the net {net}, so there is no clock tree")
        arrivals = [arrival for *_, arrival in members]
        flops = [arrival for _, kind, _, _, arrival in members if kind == "flop"]
        macros = [arrival for _, kind, _, _, arrival in members if kind == "macro"]
        ports = [(name, arrival) for name, _, port, _, arrival in members if port]
        limit = PORT_SHARE * period
        row = {"clock": clock, "flops": flops, "macros": macros, "mean": sum(arrivals) / len(arrivals),
               "skew": max(arrivals) - min(arrivals), "ports": len(ports), "limit": limit}
        if ports:
            port_mean = sum(arrival for _, arrival in ports) / len(ports)
            distances = sorted(((arrival - port_mean, name) for name, arrival in ports), key=lambda item: -abs(item[0]))
            row.update({"port mean": port_mean, "worst": distances[0][0], "worst name": distances[0][1],
                        "over": sum(1 for distance, _ in distances if abs(distance) > limit)})
            report.append(f"{corner} {clock}: port registers by distance from their mean of {port_mean:.1f} ps")
            report += [f"  {distance:+8.1f} ps  {name}" for distance, name in distances]
            if row["over"]:
                failures.append(f"{corner} {clock}: {row['over']} of {len(ports)} port registers more than "
                                f"{limit:.1f} ps from their mean, worst {distances[0][0]:+.1f} ps at {distances[0][1]}")
        else:
            failures.append(f"{corner} {clock}: no register on a port path")
        rows.append(row)
    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} sinks have no clock arrival, such as {unclocked[0]}")
    return rows, failures


def number(value, sign=""):
    return f"{'-':>6}" if value is None else f"{value:{sign}6.1f}"


def span(values, with_mean):
    count = f"{len(values):>{5 if with_mean else 6}}"
    if not values:
        return count + " " + " ".join(f"{'-':>6}" for _ in range(3 if with_mean else 2))
    middle = [sum(values) / len(values)] if with_mean else []
    return count + " " + " ".join(f"{value:6.1f}" for value in [min(values)] + middle + [max(values)])


def run(args):
    for tool in ("openroad",):
        if shutil.which(tool) is None:
            raise Failed(f"{tool} not on PATH")
    for path, what in ((args.odb, "database"), (args.sdc, "constraints"), (args.rc, "wire RC")):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise Failed(f"missing or unreadable {what} {path}")
    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    report = []
    failures = []
    print(f"{'corner':<6} {'clock':<5} {'flops':>5} {'first':>6} {'mean':>6} {'last':>6} {'macros':>6} {'first':>6} "
          f"{'last':>6} {'skew':>6} {'ports':>5} {'mean':>6} {'worst':>6} {'limit':>6}")
    for corner in args.corner:
        insertion = block_insertion(corner, args.lib, args.block)
        rows, missed = judge(measure(args, corner, out), corner, report, insertion)
        failures += missed
        for row in rows:
            print(f"{corner:<6} {row['clock']:<5} {span(row['flops'], True)} {span(row['macros'], False)} {row['skew']:6.1f} "
                  f"{row['ports']:>5} {number(row.get('port mean'))} {number(row.get('worst'), '+')} {row['limit']:6.1f}")
    (out / "port_registers.txt").write_text("\n".join(report) + "\n")
    if args.block:
        print(f"note  the clock pins of {', '.join(args.block)} count with their flops' mean insertion added")
    print(f"note  ps, the midpoint of the early and late arrival of the rising edge at each clock pin; skew over flops and macros; "
          f"{'parasitics from ' + args.spef if args.spef else 'placement parasitics'}; port registers in {out / 'port_registers.txt'}")
    if failures:
        raise Failed("; ".join(failures))
    return f"port registers within {100 * PORT_SHARE:.0f}% of the period of their mean ({os.path.basename(args.odb)})"


def selftest(args):
    """Run the report on inputs that it must refuse, each for its own reason."""
    out = Path(os.path.abspath(args.out)) / "selftest"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    common = [sys.executable, __file__, "--sdc", args.sdc, "--rc", args.rc, "--corner", "slow"] + \
        [item for block in args.block for item in ("--block", block)]
    base = common + [item for lib in args.lib for item in ("--lib", lib)]
    pre_tree = args.pre_tree or str(Path(args.odb).with_name("3_place.odb"))
    cases = [
        ("missing database", ["--odb", str(out / "nothere.odb")], "missing or unreadable database"),
        ("missing parasitics", ["--odb", args.odb, "--spef", str(out / "nothere.spef")], "missing parasitics"),
        ("database before the clock tree", ["--odb", pre_tree], "no clock tree"),
        ("port limit of 0.1% of the period", ["--odb", args.odb, "--port-share", "0.001"], "port registers more than"),
    ]
    bases = [base] * len(cases)
    if args.block:
        # the blocks' views copied without the insertion file beside them
        stripped = out / "no_insertion"
        stripped.mkdir()
        libs = []
        for pattern in args.lib:
            for path in sorted(glob.glob(pattern.format(corner="slow"))):
                if Path(path).with_suffix(".insertion").is_file():
                    copy = stripped / Path(path).name
                    copy.write_text(Path(path).read_text())
                    path = str(copy)
                libs += ["--lib", path]
        cases.append(("block view without its insertion file", ["--odb", args.odb], "no mean insertion for block"))
        bases.append(common + libs)
    refused = 0
    for index, (label, extra, expected) in enumerate(cases):
        result = subprocess.run(bases[index] + ["--out", str(out / f"case{index}")] + extra, capture_output=True, text=True)
        summary = (result.stdout.strip().splitlines() or [""])[-1]
        ok = result.returncode != 0 and summary.startswith("FAIL") and expected in summary
        refused += ok
        print(f"{'refused' if ok else 'NOT REFUSED AS EXPECTED'}  {label}: {summary[:300]}")
    verdict = "PASS" if refused == len(cases) else "FAIL"
    print(f"{verdict} clock_report selftest: {refused} of {len(cases)} bad inputs refused")
    return 0 if verdict == "PASS" else 1


def main():
    global PORT_SHARE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database after clock tree synthesis")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty of the macros or blocks, a glob in which {corner} stands for slow or fast (repeatable)")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block whose clock pins count with the mean insertion beside its view (repeatable)")
    parser.add_argument("--spef", help="parasitics, with {corner} for SS or FF (default: estimated from the placement)")
    parser.add_argument("--rc", default=str(PLATFORM / "setRC.tcl"),
                        help="wire RC for placement parasitics, a Tcl file (default: the platform's setRC.tcl)")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="corner (default: slow and fast)")
    parser.add_argument("--port-share", type=float, default=PORT_SHARE, help="largest distance of a port register from "
                        "their mean, as a share of the period")
    parser.add_argument("--out", default=str(ROOT / "build" / "scripts" / "clock"), help="build folder")
    parser.add_argument("--selftest", action="store_true", help="show that bad inputs are refused")
    parser.add_argument("--pre-tree", help="for --selftest: a database of the level before the tree "
                        "(default: 3_place.odb beside --odb)")
    args = parser.parse_args()
    args.corner = args.corner or ["slow", "fast"]
    PORT_SHARE = args.port_share

    if args.selftest:
        sys.exit(selftest(args))
    start = time.monotonic()
    try:
        message = run(args)
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL clock_report: {error} ({time.monotonic() - start:.0f} s)")
        sys.exit(1)
    print(f"PASS clock_report: {message} ({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    main()
