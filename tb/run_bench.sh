#!/usr/bin/env bash
# builds the top-level testbench and runs each entry; an argument selects entries by text,
# and NO_BUILD=1 reuses the last build
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench/obj
period_ns=0.9042

runs=(
  "+test=workload +case=single_sustained"
  "+test=chain +position=1 +case=chain4 +turns=12"
  "+test=chain +position=2 +chip=1 +case=chain4 +turns=12"
  "+test=chain +position=3 +case=full_scale"
  "+test=apb_reset +position=3 +case=chain3 +turns=14"
  "+test=core_reset +position=2 +chip=2 +case=full_scale +rtt=1500"
  "+test=restart +position=1 +case=full_scale +rtt=600"
  "+test=single +case=rank_deficient,sweep_limit,zero +stall=30 +seed=3"
  "+test=single +case=single_random,swap_no_rotation +matrices=1 +stall=50 +seed=7"
  "+test=registers +case=zero"
  "+test=agreement +position=1,2,3,0 +case=chain4,chain4,chain4,single_random +rtt=3500 +stall=0 +turns=6 +matrices=3"
  "+test=late_start +position=1 +case=chain2 +rtt=3500 +stall=0 +lead=2"
)

rtl=(rtl/svd_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/svd_pkg.sv$'))
sources=("${rtl[@]}" models/*.sv tb/cells/*.sv
         tb/bench_pkg.sv tb/bench_apb.sv tb/bench_est.sv tb/bench_wm.sv tb/bench_chain.sv
         tb/loughor_svd_tb.sv)

if [ -z "${NO_BUILD:-}" ]; then
  mkdir -p "$build"
  echo "building into $build"
  # the same options as the sign-off build: unknown bits start random, C++ at -O1
  if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
      --top-module loughor_svd_tb -Mdir "$build" -o loughor_svd_tb "${sources[@]}" \
      > "$build/build.log" 2>&1; then
    tail -40 "$build/build.log"
    echo "build failed"
    exit 1
  fi
fi

mkdir -p build/bench/logs
status=0
total=0
for run in "${runs[@]}"; do
  if [ $# -gt 0 ] && [[ "$run" != *"$1"* ]]; then
    continue
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="build/bench/logs/$(echo "$name" | tr '=,/' '-__').log"
  # shellcheck disable=SC2086
  "$build/loughor_svd_tb" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  seconds=${seconds:-0}
  total=$(echo "$total + $seconds" | bc)
  last=$(sed -n "/^- .*Verilog \$finish/q;p" "$log" | grep -v "^FIGURE" | tail -n 1)
  printf '%-80s %6.1f s  %s\n' "$run" "$seconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/    /'
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    status=1
  fi
done
printf 'total %.1f s of simulation (cpu)\n' "$total"
exit $status
