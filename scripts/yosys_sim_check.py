#!/usr/bin/env python3
"""Checks that the top RTL as Yosys reads it simulates in Verilator like the RTL itself."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"
MACROS = ("fakeram_256x64", "fakeram7_128x64", "ICGx1_ASAP7_75t_R")
TOP = "loughor_svd"

# the reading of the sign-off mutation run, which is also how synthesis reads the RTL
READ_OPTIONS = ("-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing "
                "--ignore-assertions --unroll-limit 100000")
CLEANUP = ("setattr -unset keep_hierarchy -unset keep; setattr -mod -unset keep_hierarchy -unset keep; "
           "proc; flatten; chformal -remove; delete t:$print t:$scopeinfo; tribuf; "
           "opt_expr -mux_undef -mux_bool; opt_clean; opt_reduce -fine; wreduce; "
           "opt_expr -mux_undef -mux_bool; opt_clean; wreduce; opt_clean; pmuxtree; bwmuxmap")

# random stimulus per unit: a number is the chance of a 1, a string a fixed value
UNITS = {
    "svd_sched": {"run": "1'b1", "position": "2'd0", "drop": 0.0005, "quiet": 0.01,
                  "tag_ready": 0.9, "cmd_done": 0.3, "job_ready": 0.5, "dec_valid": 0.3, "job_done": 0.05},
}
CLOCKS = ("clk", "pclk")


class Failed(Exception):
    pass


def need_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        raise Failed(f"{', '.join(missing)} not on PATH")


def sources(rtl, models):
    package = rtl / "svd_pkg.sv"
    others = sorted(p for p in rtl.glob("*.sv") if p.name != package.name)
    model_files = sorted(models.glob("*.sv"))
    if not package.is_file() or not others or not model_files:
        raise Failed(f"no RTL in {rtl} or no macro model in {models}")
    return [package] + others, model_files + [CLOCK_GATE_MODEL]


def read(module, rtl, models, out, rename=None):
    """Read MODULE and everything below it as Yosys does, flattened, into JSON and Verilog."""
    rtl_files, model_files = sources(rtl, models)
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    files = " ".join(str(p) for p in rtl_files + model_files)
    netlist = out / f"{module}_yosys.v"
    design = out / f"{module}_yosys.json"
    log = out / f"read_{module}.log"
    rename_step = f"rename {module} {rename}; " if rename else ""
    script = (f"read_slang --top {module} {READ_OPTIONS} {blackboxes} -I{ROOT / 'rtl'} {files}; "
              f"{CLEANUP}; hierarchy -top {module}; write_json {design}; {rename_step}"
              f"write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode or not netlist.is_file():
        raise Failed(f"yosys could not read {module}, see {log}")
    return design, netlist


def partial_selects(design):
    """$shiftx cells wider than their data: write_verilog prints them as a part-select that is
    always partly out of range, which Verilator reads as all zeros."""
    found = []
    modules = json.loads(design.read_text())["modules"]
    for module in modules.values():
        for cell in module.get("cells", {}).values():
            if cell["type"] != "$shiftx":
                continue
            data = int(cell["parameters"]["A_WIDTH"], 2)
            result = int(cell["parameters"]["Y_WIDTH"], 2)
            if result > data:
                where = cell.get("attributes", {}).get("src", "no source position").split("|")[0]
                found.append(f"{os.path.basename(where)}: {data} bits placed at a variable offset in {result}")
    return sorted(set(found))


def ports(design, module):
    entries = json.loads(design.read_text())["modules"][module]["ports"]
    return [(name, entry["direction"], len(entry["bits"])) for name, entry in entries.items()]


def harness(module, port_list, stimulus, cycles):
    lines = ["module yosys_sim_check_tb;", "  logic clk = 1'b0;", "  int cycle = 0;", "  int mismatches = 0;"]
    for name, direction, width in port_list:
        if name in CLOCKS:
            continue
        if direction == "input":
            lines.append(f"  logic [{width - 1}:0] {name};")
        else:
            lines.append(f"  logic [{width - 1}:0] {name}_rtl;")
            lines.append(f"  logic [{width - 1}:0] {name}_yosys;")

    for instance, suffix in ((module, "rtl"), (f"{module}_yosys", "yosys")):
        connections = []
        for name, direction, _ in port_list:
            if name in CLOCKS:
                connections.append(f".{name}(clk)")
            elif direction == "input":
                connections.append(f".{name}({name})")
            else:
                connections.append(f".{name}({name}_{suffix})")
        lines.append(f"  {instance} u_{suffix} ({', '.join(connections)});")

    lines += ["", "  always #1 clk = ~clk;", "", "  task automatic drive();"]
    for name, direction, width in port_list:
        if direction != "input" or name in CLOCKS:
            continue
        chance = stimulus.get(name)
        if name == "rst_n":
            lines.append(f"    {name} = cycle >= 4 && $urandom_range(0, 4999) != 0;")
        elif name == "test_mode":
            lines.append(f"    {name} = 1'b0;")
        elif isinstance(chance, str):
            lines.append(f"    {name} = {chance};")
        elif chance is not None:
            lines.append(f"    {name} = cycle >= 4 && $urandom_range(0, 999999) < {int(chance * 1e6)};")
        else:
            words = ", ".join(["$urandom()"] * ((width + 31) // 32))
            lines.append(f"    {name} = {width}'({{{words}}});")
    lines += ["  endtask", "", "  initial begin", "    drive();", f"    repeat ({cycles}) begin",
              "      @(negedge clk);"]
    for name, direction, _ in port_list:
        if direction == "output":
            lines.append(f"      if ({name}_rtl !== {name}_yosys) begin")
            lines.append("        mismatches++;")
            lines.append("        if (mismatches <= 10) begin")
            lines.append(f"          $display(\"cycle %0d: {name} is %h in the RTL, %h in the Yosys reading\", "
                         f"cycle, {name}_rtl, {name}_yosys);")
            lines.append("        end")
            lines.append("      end")
    lines += ["      cycle++;", "      drive();", "    end",
              "    $display(\"MISMATCHES %0d in %0d cycles\", mismatches, cycle);", "    $finish;", "  end", "",
              "endmodule", ""]
    return "\n".join(lines)


def cosimulate(module, stimulus, rtl, models, out, cycles, seed):
    """Both readings of MODULE side by side on the same random inputs, outputs compared every cycle."""
    unit = out / module
    unit.mkdir(parents=True, exist_ok=True)
    design, netlist = read(module, rtl, models, unit, rename=f"{module}_yosys")
    bench = unit / "yosys_sim_check_tb.sv"
    bench.write_text(harness(module, ports(design, module), stimulus, cycles))
    rtl_files, model_files = sources(rtl, models)
    build = unit / "obj"
    log = unit / "build.log"
    # the RTL's own assertions assume legal inputs, which random stimulus is not
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--no-assert", "--x-initial", "0", "--x-assign", "0",
               "--top-module", "yosys_sim_check_tb", "-Mdir", str(build), "-o", "check"]
    command += [str(p) for p in rtl_files + model_files] + [str(netlist), str(bench)]
    with open(log, "w") as handle:
        if subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode:
            raise Failed(f"verilator could not build the {module} co-simulation, see {log}")
    result = subprocess.run([str(build / "check"), f"+verilator+seed+{seed}"], cwd=ROOT,
                            capture_output=True, text=True)
    (unit / "run.log").write_text(result.stdout + result.stderr)
    summary = [line for line in result.stdout.splitlines() if line.startswith("MISMATCHES")]
    if result.returncode or not summary:
        raise Failed(f"the {module} co-simulation did not finish, see {unit / 'run.log'}")
    mismatches = int(summary[0].split()[1])
    details = [line for line in result.stdout.splitlines() if line.startswith("cycle ")]
    return mismatches, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--models", type=Path, default=ROOT / "models")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "yosys_sim_check")
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    need_tools("yosys", "verilator")
    args.out.mkdir(parents=True, exist_ok=True)
    rtl = args.rtl.resolve()
    models = args.models.resolve()
    failed = False

    # part-selects that Verilator cannot read, anywhere in the top
    design, _ = read(TOP, rtl, models, args.out)
    selects = partial_selects(design)
    for entry in selects:
        print(f"partly out-of-range select from {entry}")
    print(f"{TOP}: {len(selects)} partly out-of-range selects in the Yosys reading")
    failed |= bool(selects)

    # units compared on random inputs
    for module, stimulus in UNITS.items():
        mismatches, details = cosimulate(module, stimulus, rtl, models, args.out, args.cycles, args.seed)
        for line in details:
            print(f"{module}: {line}")
        print(f"{module}: {mismatches} output mismatches in {args.cycles} cycles")
        failed |= mismatches > 0

    print("YOSYS SIM CHECK FAIL" if failed else "YOSYS SIM CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"yosys_sim_check: {error}")
        print("YOSYS SIM CHECK FAIL")
        sys.exit(1)
