#!/bin/sh
# builds and runs the unit tests of the port units under build/shell
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/shell"
seed=${SEED:-1}
mkdir -p "$out"
command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }

run() {
  name=$1
  shift
  verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-TIMESCALEMOD -Wno-UNUSEDPARAM \
    -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Mdir "$out/$name" --top-module "$name" -o "$name" "$@" >"$out/$name.build.log" 2>&1 \
    || { cat "$out/$name.build.log"; echo "$name: build failed"; exit 1; }
  "$out/$name/$name" +verilator+seed+"$seed" +seed="$seed" | tee "$out/$name.log"
  grep -q "$name PASS" "$out/$name.log" || { echo "$name: failed"; exit 1; }
}

# every case once as given and once on a corrupted input, where it must fail
cases() {
  name=$1
  list=$2
  shift 2
  verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-TIMESCALEMOD -Wno-UNUSEDPARAM \
    -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Mdir "$out/$name" --top-module "$name" -o "$name" "$@" \
    >"$out/$name.build.log" 2>&1 || { cat "$out/$name.build.log"; echo "$name: build failed"; exit 1; }
  for case in $list; do
    "$out/$name/$name" +verilator+seed+"$seed" +case="$case" | tee "$out/$name.$case.log"
    grep -q "$name $case PASS" "$out/$name.$case.log" || { echo "$name $case: failed"; exit 1; }
    "$out/$name/$name" +verilator+seed+"$seed" +case="$case" +corrupt >"$out/$name.$case.corrupt.log" 2>&1 || true
    if grep -q "$name $case PASS" "$out/$name.$case.corrupt.log" || ! grep -q "$name $case FAIL" "$out/$name.$case.corrupt.log"; then
      echo "$name $case: passed on a corrupted input"
      exit 1
    fi
    echo "$name $case: fails on a corrupted input"
  done
}

cd "$root"
run load_tb rtl/svd_pkg.sv rtl/svd_load.sv tb/shell/load_tb.sv
run out_tb rtl/svd_pkg.sv rtl/svd_out.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/svd_normtab.sv rtl/sram_256x64.sv models/fakeram_256x64.sv tb/shell/out_tb.sv
run regs_tb rtl/svd_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/svd_regs.sv tb/shell/regs_tb.sv
cases meet_tb "error_clear error_read counter_read counter_write run_held run_position load_restart load_restart_start
  load_restart_pending out_restart_offer out_restart_taken out_restart_last table_same_cycle table_read_first" \
  rtl/svd_pkg.sv rtl/sync_2ff.sv rtl/svd_regs.sv rtl/svd_load.sv rtl/svd_out.sv rtl/svd_recip.sv rtl/clock_gate.sv \
  tb/cells/ICGx1_ASAP7_75t_R.sv rtl/svd_normtab.sv rtl/sram_256x64.sv models/fakeram_256x64.sv tb/shell/meet_tb.sv
cases regs_split_tb "apb_reset_ctrl apb_reset_error apb_reset_setup core_reset_read" \
  rtl/svd_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/svd_regs.sv tb/shell/regs_split_tb.sv
