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

cd "$root"
run load_tb rtl/svd_pkg.sv rtl/svd_load.sv tb/shell/load_tb.sv
run out_tb rtl/svd_pkg.sv rtl/svd_out.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/svd_normtab.sv rtl/sram_256x64.sv models/fakeram_256x64.sv tb/shell/out_tb.sv
run regs_tb rtl/svd_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/svd_regs.sv tb/shell/regs_tb.sv
