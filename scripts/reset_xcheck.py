#!/usr/bin/env python3
"""Four-state reset check: from an all-X start, every control output of the top must be known after reset."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "xcheck" / "xcheck_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"
MACROS = ("fakeram_256x64", "fakeram7_128x64", "ICGx1_ASAP7_75t_R")
KNOWN_ERRORS = {
    "Array index expressions must be constant here":
        "a variable index into an outer dimension of a multi-dimensional packed array",
    "This assignment requires an explicit cast": "an enum assigned from an expression, such as a conditional of two enum constants",
}


class Failed(Exception):
    pass


def shown(path):
    path = os.path.abspath(path)
    if path.startswith(f"{ROOT}/"):
        return path[len(f"{ROOT}/"):]
    return f"{os.path.basename(os.path.dirname(path))}/{os.path.basename(path)}"


def need_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        raise Failed(f"{', '.join(missing)} not on PATH")


def source_files(rtl, models):
    for folder in (rtl, models):
        if not folder.is_dir():
            raise Failed(f"no folder {folder}")
    package = rtl / "svd_pkg.sv"
    others = sorted(p for p in rtl.glob("*.sv") if p.name != package.name)
    model_files = sorted(models.glob("*.sv"))
    files = [package] + others + model_files + [CLOCK_GATE_MODEL, BENCH]
    for path in files:
        if not path.is_file() or not os.access(path, os.R_OK):
            raise Failed(f"missing or unreadable {path}")
    if not others or not model_files:
        raise Failed(f"no RTL in {rtl} or no macro model in {models}")
    return package, others, model_files


def translate(module, rtl, models, out):
    """Write MODULE and everything below it as one flat Verilog module through yosys and slang."""
    need_tools("yosys")
    netlist = out / f"{module}.v"
    log = out / f"translate_{module}.log"
    sources = [rtl / "svd_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "svd_pkg.sv")
    sources += sorted(models.glob("*.sv")) + [CLOCK_GATE_MODEL]
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    # case and bit-select writes become plain muxes, so an unknown select gives an unknown result
    script = (f"read_slang --top {module} --ignore-assertions {blackboxes} {' '.join(map(str, sources))}; "
              f"hierarchy -top {module}; pmuxtree; bwmuxmap; bmuxmap; demuxmap; opt_clean; "
              f"write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode or not netlist.is_file():
        raise Failed(f"yosys could not translate {module}, see {log}")
    return netlist


def describe_compile_errors(text):
    lines = defaultdict(set)
    kinds = defaultdict(set)
    other = []
    for line in text.splitlines():
        found = re.match(r"^(\S+?):(\d+): (error|assert)", line)
        if found:
            path = shown(found.group(1))
            lines[path].add(int(found.group(2)))
            known = [kind for message, kind in KNOWN_ERRORS.items() if message in line]
            kinds[path].update(known)
            if not known and "A reference to a net or variable" not in line:
                other.append(f"{shown(found.group(1))}:{line.split(':', 1)[1]}")
        elif "failed assertion" in line or line.startswith("Aborted"):
            other.append(line)
    report = []
    for path in sorted(lines):
        numbers = sorted(lines[path])
        listed = ", ".join(map(str, numbers[:12])) + (" ..." if len(numbers) > 12 else "")
        kind = "; ".join(sorted(kinds[path])) or "see the log"
        report.append(f"  {path}: {kind} (lines {listed})")
    return report, other


def run(args):
    rtl = Path(os.path.abspath(args.rtl))
    models = Path(os.path.abspath(args.models))
    out = Path(os.path.abspath(args.out))
    need_tools("iverilog", "vvp")
    package, others, model_files = source_files(rtl, models)
    out.mkdir(parents=True, exist_ok=True)

    route = "RTL"
    for module in args.translate:
        replaced = rtl / f"{module}.sv"
        if replaced not in others:
            raise Failed(f"no {replaced}")
        others = [p for p in others if p != replaced] + [translate(module, rtl, models, out)]
    if args.translate:
        route = f"RTL, {' and '.join(args.translate)} through yosys"

    # the bench comes first so that its timescale holds for every file after it
    image = out / "xcheck.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb", str(BENCH), str(package)]
    command += [str(p) for p in others + model_files + [CLOCK_GATE_MODEL]]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode or not image.is_file():
        report, other = describe_compile_errors(result.stdout + result.stderr)
        print("Icarus cannot elaborate:")
        print("\n".join(report))
        for line in sorted(set(other))[:10]:
            print(f"  {line}")
        files = ", ".join(line.split(":")[0].strip() for line in report) or "see compile.log"
        raise Failed(f"Icarus cannot compile the {route} ({files}); see {out / 'compile.log'}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failed(f"simulation ran over {args.timeout} s")
    log = result.stdout + result.stderr
    (out / "sim.log").write_text(log)
    if "xcheck done" not in log:
        raise Failed(f"simulation stopped early, see {out / 'sim.log'}")

    header = re.search(r"^xcheck reset (\d+) window (\d+) settle (\d+) release (\d+)", log, re.MULTILINE)
    if not header:
        raise Failed("no bench header in the log")
    settle = int(header.group(3))
    window = int(header.group(2))
    release = int(header.group(4))
    signals = re.findall(r"^xcheck (\S+) (control|data) (-?\d+)$", log, re.MULTILINE)
    if not signals:
        raise Failed("no signal in the log")

    failures = []
    print(f"{'output':<26} {'kind':<8} known from cycle (0 is the first after release)")
    for name, kind, last in signals:
        last = int(last)
        if last >= window - 1:
            known = "never"
        elif last < -int(header.group(1)):
            known = "first"
        else:
            known = str(last + 1)
        print(f"{name:<26} {kind:<8} {known}")
        if kind == "control" and last >= settle:
            failures.append(name)

    # assertions in the RTL that fire after release count as misses
    late = []
    early = []
    for message in re.finditer(r"^ERROR: (\S+):\s*\n\s*Time: (\d+)\s+Scope: (\S+)", log, re.MULTILINE):
        where = f"{shown(message.group(1))} ({message.group(3)})"
        (late if int(message.group(2)) > release else early).append(where)
    for where in sorted(set(early)):
        print(f"note  assertion fired during reset: {where}")
    for where in sorted(set(late)):
        print(f"miss  assertion fired after release: {where}")

    if failures or late:
        missed = failures + [f"assertion {w}" for w in sorted(set(late))]
        raise Failed(f"{len(missed)} unknown after {settle} cycles ({route}): {', '.join(missed)}")
    controls = sum(1 for s in signals if s[1] == "control")
    return f"{controls} control outputs known {settle} cycles after release ({route})"


def selftest(args):
    """Run the check on inputs that it must refuse, each for its own reason."""
    out = Path(os.path.abspath(args.out)) / "selftest"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rtl = Path(os.path.abspath(args.rtl))
    mutants = {
        "wm_valid": ("svd_out.sv", "      wm_valid <= 1'b0;\n", "      wm_valid <= wm_valid;\n"),
        "u_part0.up_cmd_done": ("part_ctrl.sv", "      seq_valid <= 1'b0;\n", "      seq_valid <= seq_valid;\n"),
    }
    cases = []
    for expected, (file_name, old, new) in mutants.items():
        folder = out / f"rtl_{file_name[:-3]}"
        shutil.copytree(rtl, folder)
        text = (folder / file_name).read_text()
        if text.count(old) != 1:
            print(f"FAIL reset_xcheck selftest: {file_name} no longer holds the line to break")
            return 1
        (folder / file_name).write_text(text.replace(old, new))
        cases.append((f"reset dropped in {file_name}", ["--rtl", str(folder)], {}, expected))
    cases.append(("missing RTL folder", ["--rtl", str(out / "nothere")], {}, "no folder"))
    cases.append(("no Icarus on PATH", [], {"PATH": str(out / "empty")}, "not on PATH"))

    refused = 0
    for label, extra, env_change, expected in cases:
        command = [sys.executable, __file__, "--models", args.models, "--out", str(out / "run")] + extra
        for module in args.translate:
            command += ["--translate", module]
        env = dict(os.environ, **env_change)
        result = subprocess.run(command, capture_output=True, text=True, env=env)
        summary = (result.stdout.strip().splitlines() or [""])[-1]
        ok = result.returncode != 0 and summary.startswith("FAIL") and expected in summary
        refused += ok
        print(f"{'refused' if ok else 'NOT REFUSED AS EXPECTED'}  {label}: {summary}")
    verdict = "PASS" if refused == len(cases) else "FAIL"
    print(f"{verdict} reset_xcheck selftest: {refused} of {len(cases)} bad inputs refused")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--models", default=str(ROOT / "models"), help="macro models")
    parser.add_argument("--out", default=str(ROOT / "build" / "scripts" / "xcheck"), help="build folder")
    parser.add_argument("--translate", metavar="MODULE", action="append", default=[],
                        help="simulate MODULE from a yosys translation of its RTL instead of the RTL itself")
    parser.add_argument("--timeout", type=int, default=300, help="simulation time limit in seconds")
    parser.add_argument("--selftest", action="store_true", help="show that bad inputs are refused")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(selftest(args))
    start = time.monotonic()
    try:
        message = run(args)
    except (Failed, OSError) as error:
        print(f"FAIL reset_xcheck: {error} ({time.monotonic() - start:.0f} s)")
        sys.exit(1)
    print(f"PASS reset_xcheck: {message} ({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    main()
