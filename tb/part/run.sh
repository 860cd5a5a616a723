#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/part/sim
seeds=${SEEDS:-"1 2 3 4"}
negative=0
if [[ ${1:-} == --negative ]]; then
  negative=1
fi

rtl=(svd_pkg clock_gate sram_256x64 part_booth part_mul part_bank part_ctrl part_array part_rotate
     part_eval part_scale svd_partition)
sources=()
for name in "${rtl[@]}"; do
  sources+=("$root/rtl/$name.sv")
done
sources+=("$root/models/fakeram_256x64.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
          "$root/tb/part/part_tb.sv")

mkdir -p "$work"
verilator --binary --timing --assert -j 2 --threads 1 --timescale 1ns/1ps -Wno-UNUSEDPARAM \
  -I"$root/rtl" --top-module part_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log"

run() {
  local dir=$1 seed=$2 part=$3 stall=$4
  shift 4
  mkdir -p "$dir"
  python3 "$root/tb/part/part_golden.py" --seed "$seed" --part-id "$part" --out "$dir" "$@"
  (cd "$dir" && "$work/obj/Vpart_tb" +verilator+seed+"$seed" +stall="$stall" +part="$part" \
     > sim.log 2>&1) || { tail -n 20 "$dir/sim.log"; return 1; }
  grep -E "^(steps|latency|up_cmd_done|coverage|PASS)" "$dir/sim.log"
}

for seed in $seeds; do
  run "$work/seed$seed" "$seed" $((seed % 4)) 0
  run "$work/seed$seed-stall" "$seed" $((seed % 4)) 30
done

# corrupted expectations must fail
if (( negative )); then
  if run "$work/negative" 1 1 0 --corrupt; then
    echo "negative run passed, the check is blind"
    exit 1
  fi
  echo "negative run failed as required"
fi
