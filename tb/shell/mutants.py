#!/usr/bin/env python3
# plants one fault at a time in the port units; every unit test run must then fail

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OUT = os.path.join(ROOT, "build", "shell", "mutants")

BENCHES = {
    "load_tb": ["rtl/svd_pkg.sv", "rtl/svd_load.sv", "tb/shell/load_tb.sv"],
    "out_tb": ["rtl/svd_pkg.sv", "rtl/svd_out.sv", "rtl/svd_normtab.sv", "rtl/sram_256x64.sv",
               "models/fakeram_256x64.sv", "rtl/clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv",
               "tb/shell/out_tb.sv"],
    "regs_tb": ["rtl/svd_pkg.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/svd_regs.sv",
                "tb/shell/regs_tb.sv"],
}

# bench, file, original text, faulty text
MUTANTS = [
    ("load_tb", "rtl/svd_load.sv", "+ 17'd4;", "+ 17'd3;"),
    ("load_tb", "rtl/svd_load.sv", "dn_load_part <= word_index[4:3];", "dn_load_part <= word_index[3:2];"),
    ("load_tb", "rtl/svd_load.sv", "(ready_now & same_part ? avail_two[next_part] : avail_one[next_part])",
     "avail_one[next_part]"),
    ("load_tb", "rtl/svd_load.sv", "assign finish = pending & credits_home & ~restart;",
     "assign finish = pending & ~restart;"),
    ("load_tb", "rtl/svd_load.sv", "assign group_match = (group_diff == '0);",
     "assign group_match = (group_diff[14:0] == '0);"),
    ("load_tb", "rtl/svd_load.sv", "(slot_free[matrix[SLOT_BITS-1:0]] &", "("),
    ("load_tb", "rtl/svd_load.sv", "loading <= start_load;", "loading <= start_load | loading;"),
    ("load_tb", "rtl/svd_load.sv", "& ~(ready_now & next_last));", ");"),
    ("load_tb", "rtl/svd_load.sv", "assign reference = fresh ? group_base : expected;", "assign reference = expected;"),
    ("out_tb", "rtl/svd_out.sv", "wm_first <= (read_col == '0) & (read_ptr == '0);", "wm_first <= (read_ptr == '0);"),
    ("out_tb", "rtl/svd_out.sv", "assign advance = ~wm_valid | wm_ready;", "assign advance = 1'b1;"),
    ("out_tb", "rtl/svd_out.sv", "column_drop <= column_busy & ~all_arrived;", "column_drop <= 1'b0;"),
    ("out_tb", "rtl/svd_out.sv", "assign issue = scale_valid & ~column_busy & ~restart;",
     "assign issue = scale_valid & ~restart;"),
    ("out_tb", "rtl/svd_out.sv", "wm_last <= (read_col == '1) & (read_ptr == '1);", "wm_last <= (read_ptr == '1);"),
    ("out_tb", "rtl/svd_out.sv", "assign discard = stale | restart;", "assign discard = restart;"),
    ("out_tb", "rtl/svd_out.sv", "assign can_load = column_busy & ~column_drop & present & ~restart;",
     "assign can_load = column_busy & ~column_drop & present;"),
    ("out_tb", "rtl/svd_normtab.sv", "assign rd_ready = ~wr_valid;", "assign rd_ready = 1'b1;"),
    ("regs_tb", "rtl/svd_regs.sv", "assign settings_open = write_access & ~run;", "assign settings_open = write_access;"),
    ("regs_tb", "rtl/svd_regs.sv", "assign bridge_open = ~core_down & (ack_seen == req_toggle);",
     "assign bridge_open = (ack_seen == req_toggle);"),
    ("regs_tb", "rtl/svd_regs.sv", "settle <= 2'd3;", "settle <= 2'd0;"),
    ("regs_tb", "rtl/svd_regs.sv", "req_index <= REG_ID;\n      req_write <= 1'b0;",
     "req_index <= REG_CTRL;\n      req_write <= 1'b1;"),
    ("regs_tb", "rtl/svd_regs.sv", "(error_bits & ~req_wdata[2:0])", "(error_bits & req_wdata[2:0])"),
    ("regs_tb", "rtl/svd_regs.sv", "end else if (core_down) begin", "end else if (1'b0) begin"),
    ("regs_tb", "rtl/svd_regs.sv", "apb_prdata <= (index == REG_ID) ? ID_VALUE : {31'b0, core_down};",
     "apb_prdata <= (index == REG_ID) ? ID_VALUE : 32'b0;"),
    ("regs_tb", "rtl/reset_sync.sv", "stage2 <= stage1;", "stage2 <= 1'b1;"),
    ("regs_tb", "rtl/svd_regs.sv", "lead <= LEAD_RESET;", "lead <= 4'd2;"),
    ("regs_tb", "rtl/svd_regs.sv", "{24'b0, lead, 1'b0, position, run}", "{28'b0, 1'b0, position, run}"),
    ("regs_tb", "rtl/svd_regs.sv", "        lead <= req_wdata[7:4];\n      end\n",
     "      end\n      if (write_access && req_index == REG_CTRL) begin\n        lead <= req_wdata[7:4];\n      end\n"),
]


def run(bench, files, workdir):
    build = os.path.join(workdir, "obj")
    cmd = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--threads", "1", "-Wno-fatal",
           "-Wno-lint", "-Wno-TIMESCALEMOD", "-Mdir", build, "--top-module", bench, "-o", bench] + files
    built = subprocess.run(cmd, capture_output=True, text=True)
    if built.returncode != 0:
        return "build failed"
    ran = subprocess.run([os.path.join(build, bench), "+verilator+seed+1", "+seed=1"],
                         capture_output=True, text=True, timeout=600)
    text = ran.stdout + ran.stderr
    return "pass" if (ran.returncode == 0 and f"{bench} PASS" in text) else "fail"


def main():
    if shutil.which("verilator") is None:
        print("verilator not found")
        return 1
    chosen = [int(arg) for arg in sys.argv[1:]] or list(range(len(MUTANTS)))
    bad = 0
    for number in chosen:
        bench, path, old, new = MUTANTS[number]
        workdir = os.path.join(OUT, f"m{number:02d}")
        os.makedirs(workdir, exist_ok=True)
        source = open(os.path.join(ROOT, path)).read()
        if source.count(old) != 1:
            print(f"m{number:02d} {path}: text not found once: {old}")
            bad += 1
            continue
        mutated = os.path.join(workdir, os.path.basename(path))
        with open(mutated, "w") as handle:
            handle.write(source.replace(old, new))
        files = [mutated if f == path else os.path.join(ROOT, f) for f in BENCHES[bench]]
        result = run(bench, files, workdir)
        verdict = "caught" if result == "fail" else "MISSED" if result == "pass" else result
        if verdict != "caught":
            bad += 1
        print(f"m{number:02d} {bench} {path}: {verdict}")
    print(f"{len(chosen) - bad} of {len(chosen)} mutants caught")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
