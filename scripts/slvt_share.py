#!/usr/bin/env python3
"""Count the standard cells of a netlist or placed database by threshold flavour and hold SLVT to its share."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

SCRATCH = Path(__file__).resolve().parent.parent / "build" / "scripts" / "slvt"

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\w']*|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic",
            "parameter", "localparam", "defparam", "specify", "always", "initial", "genvar", "integer"}

DUMP_TCL = r"""
read_db {%(odb)s}
set out [open {%(out)s} w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$master getName] [$master getType] [$inst getPlacementStatus]"
}
close $out
"""


class Unreadable(Exception):
    pass


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r'"(?:\\.|[^"\\])*"', ' "" ', text)
    return TOKEN.findall(text)


def modules_of(text):
    """Leaf cells and submodule instances of every module in a structural netlist."""
    modules = {}
    words = tokens(text)
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        name = words[index + 1].lstrip("\\")
        instances = []
        statement = []
        index += 2
        while index < len(words) and words[index] != "endmodule":
            word = words[index]
            index += 1
            if word == ";" and not depth_of(statement):
                instances += instance_of(statement)
                statement = []
            else:
                statement.append(word)
        if index >= len(words):
            raise Unreadable(f"module {name} has no endmodule")
        modules[name] = instances
        index += 1
    return modules


def depth_of(statement):
    return statement.count("(") - statement.count(")")


def instance_of(statement):
    if len(statement) < 3 or statement[0] in KEYWORDS:
        return []
    cell = statement[0]
    rest = statement[1:]
    if rest[0] == "#":
        depth = 0
        for position, word in enumerate(rest[1:], start=1):
            depth += {"(": 1, ")": -1}.get(word, 0)
            if depth == 0:
                rest = rest[position + 1:]
                break
    if len(rest) < 2 or rest[1] not in ("(", "["):
        return []
    return [cell.lstrip("\\")]


def netlist_cells(path, top):
    with open(path, errors="replace") as handle:
        modules = modules_of(handle.read())
    if not modules:
        raise Unreadable("no module found")
    if top is None:
        used = {cell for cells in modules.values() for cell in cells if cell in modules}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise Unreadable(f"cannot tell the top module among {', '.join(sorted(roots)[:5])}; give --top")
        top = roots[0]
    if top not in modules:
        raise Unreadable(f"no module {top}")

    flat = {}

    def expand(name, trail):
        if name in flat:
            return flat[name]
        if name in trail:
            raise Unreadable(f"module {name} instantiates itself")
        counts = Counter()
        for cell in modules[name]:
            if cell in modules:
                counts.update(expand(cell, trail | {name}))
            else:
                counts[cell] += 1
        flat[name] = counts
        return counts

    return top, expand(top, frozenset())


def database_cells(path):
    if shutil.which("openroad") is None:
        raise Unreadable("openroad is not on PATH")
    counts = Counter()
    physical_types = Counter()
    unplaced = 0
    SCRATCH.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=SCRATCH) as scratch:
        script = os.path.join(scratch, "dump.tcl")
        out = os.path.join(scratch, "cells.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL % {"odb": os.path.abspath(path), "out": out})
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True)
        if result.returncode or not os.path.exists(out):
            print((result.stdout + result.stderr).strip()[-1500:])
            raise Unreadable("openroad could not read it")
        with open(out) as handle:
            for line in handle:
                master, kind, status = line.split()
                if kind in PHYSICAL_TYPES:
                    physical_types[master] += 1
                    continue
                if status in ("NONE", "UNPLACED"):
                    unplaced += 1
                counts[master] += 1
    return counts, physical_types, unplaced


SELFTEST_LEAF = """module leaf (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n));
  BUFx2_ASAP7_75t_R u_second (.A(n), .Y(y));
endmodule
"""

SELFTEST_TOP = """module top (a, y);
  input a;
  output [3:0] y;
  wire [3:0] n;
  leaf u_leaf0 (.a(a), .y(n[0]));
  leaf u_leaf1 (.a(a), .y(n[1]));
  leaf u_leaf2 (.a(a), .y(n[2]));
  leaf u_leaf3 (.a(a), .y(n[3]));
  BUFx2_ASAP7_75t_R u_out0 (.A(n[0]), .Y(y[0]));
  BUFx2_ASAP7_75t_R u_out1 (.A(n[1]), .Y(y[1]));
  BUFx2_ASAP7_75t_L u_out2 (.A(n[2]), .Y(y[2]));
  BUFx2_ASAP7_75t_L u_out3 (.A(n[3]), .Y(y[3]));
  fakeram_256x64 u_macro (.clk(a));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLERxp5_ASAP7_75t_SL u_fill ();
endmodule
"""


def selftest():
    """Counts that only a hierarchical count gets right, and inputs that must be refused."""
    SCRATCH.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=SCRATCH) as scratch:
        # four leaves of one SLVT and one RVT cell under four top cells: 4 of 12 (33%) when
        # counted through the hierarchy, 1 of 6 (17%) when each module is counted once
        netlist = os.path.join(scratch, "hierarchy.v")
        with open(netlist, "w") as handle:
            handle.write(SELFTEST_LEAF + SELFTEST_TOP)
        with open(os.path.join(scratch, "junk.v"), "w") as handle:
            handle.write("this is not a netlist\n")
        shutil.copyfile(netlist, os.path.join(scratch, "junk.odb"))
        cases = [
            ("SLVT 4 of 12 through the hierarchy", [netlist], 1, "SLVT 4 of 12"),
            ("missing netlist", [os.path.join(scratch, "nothere.v")], 2, "missing or unreadable"),
            ("not a netlist", [os.path.join(scratch, "junk.v")], 2, "no module found"),
            ("not a database", [os.path.join(scratch, "junk.odb")], 2, "could not read it"),
        ]
        accepted = subprocess.run([sys.executable, __file__, "--limit", "0.34", netlist], capture_output=True, text=True)
        good = accepted.returncode == 0 and "SLVT 4 of 12" in accepted.stdout
        print(f"{'accepted' if good else 'NOT ACCEPTED'}  SLVT 4 of 12 at a limit of 34%: "
              f"{accepted.stdout.strip().splitlines()[-1] if accepted.stdout.strip() else ''}")
        refused = 0
        for label, extra, code, expected in cases:
            result = subprocess.run([sys.executable, __file__] + extra, capture_output=True, text=True)
            summary = (result.stdout.strip().splitlines() or [""])[-1]
            ok = result.returncode == code and summary.startswith("FAIL") and expected in summary
            refused += ok
            print(f"{'refused' if ok else 'NOT REFUSED AS EXPECTED'}  {label}: {summary}")
    verdict = "PASS" if good and refused == len(cases) else "FAIL"
    print(f"{verdict} slvt_share selftest: {refused} of {len(cases)} bad inputs refused, good input {'accepted' if good else 'refused'}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="gate-level Verilog (.v) or OpenROAD database (.odb)")
    parser.add_argument("--top", help="top module of a Verilog netlist (default: the one no other module uses)")
    parser.add_argument("--limit", type=float, default=0.32, help="largest SLVT share allowed")
    parser.add_argument("--selftest", action="store_true", help="show that bad inputs are refused")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(selftest())
    if not args.netlist:
        parser.error("give a netlist or database")
    path = args.netlist
    try:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise Unreadable("missing or unreadable")
        unplaced = 0
        physical = Counter()
        if path.endswith(".odb"):
            top = "database"
            counts, physical, unplaced = database_cells(path)
        elif path.endswith(".v"):
            top, counts = netlist_cells(path, args.top)
        else:
            raise Unreadable("neither .v nor .odb")
    except (Unreadable, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL slvt_share: {path}: {error}")
        sys.exit(2)

    flavours = Counter()
    others = Counter()
    for cell, count in counts.items():
        found = FLAVOUR.search(cell)
        if not found:
            others[cell] += count
        elif PHYSICAL.match(cell):
            physical[cell] += count
        else:
            flavours[found.group(1)] += count

    total = sum(flavours.values())
    for name, count in sorted(others.items()):
        print(f"left out  {count} x {name} (macro or block)")
    for name, count in sorted(physical.items()):
        print(f"left out  {count} x {name} (physical)")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = flavours[flavour] / total if total else 0
        print(f"{label:<5} {flavours[flavour]:>7}  {100 * share:5.1f}%")
    if unplaced:
        print(f"note  {unplaced} cells not placed")

    if not total:
        print(f"FAIL slvt_share: {path}: no ASAP7 standard cell found")
        sys.exit(2)
    share = flavours["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {path} ({top}): SLVT {flavours['SL']} of {total} cells "
          f"({100 * share:.1f}%), at most {100 * args.limit:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
