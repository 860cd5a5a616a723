#!/usr/bin/env bash
# Unit tests of the top's protocol core: pending table, chain datapath, scheduler and the
# chip-to-chip protocol. Every test also runs once on a corrupted input and must fail there.
# With --mutants it also builds altered copies of the RTL that each test must reject.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/core/run
mutants=0
if [[ ${1:-} == --mutants ]]; then
  mutants=1
fi
mkdir -p "$work"

passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# build name top rtl_dir tb_files...
build() {
  local name=$1 top=$2 rtl=$3
  shift 3
  local sources=("$rtl/svd_pkg.sv")
  for unit in svd_sched svd_sched_turn svd_sched_pair svd_chain svd_chain_port svd_pending svd_reduce sram_128x64 clock_gate; do
    sources+=("$rtl/$unit.sv")
  done
  sources+=("$root/models/fakeram7_128x64.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv")
  for file in "$@"; do
    sources+=("$root/tb/core/$file")
  done
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  verilator --binary --timing --assert -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-UNUSEDPARAM \
    -Wno-INITIALDLY --top-module "$top" -Mdir "$work/$name/obj" "${sources[@]}" > "$work/$name/build.log" 2>&1
}

# expect pass|fail label command...
expect() {
  local want=$1 label=$2
  shift 2
  if "$@" > "$work/$label.out" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [[ $got == "$want" ]]; then
    pass "$label"
  else
    fail "$label (expected $want, see $work/$label.out)"
  fi
}

sched_run() {
  local binary=$1 log=$2 mode=$3
  shift 3
  "$binary" +log="$log" "$@" || return 1
  python3 "$root/tb/core/sched_ref.py" "$log" $mode
}

link_run() {
  local binary=$1 log=$2 mode=$3
  shift 3
  "$binary" +log="$log" "$@" || return 1
  python3 "$root/tb/core/link_ref.py" "$log" $mode
}

rtl=$root/rtl
build pending pending_tb "$rtl" pending_tb.sv || fail "build pending"
build chain chain_tb "$rtl" chain_tb.sv || fail "build chain"
build sched sched_tb "$rtl" sched_tb.sv || fail "build sched"
build link link_tb "$rtl" link_node.sv link_tb.sv || fail "build link"
build meet meet_tb "$rtl" meet_tb.sv || fail "build meet"
build agree agree_tb "$rtl" agree_tb.sv || fail "build agree"

expect pass pending "$work/pending/obj/Vpending_tb"
expect fail pending_corrupt "$work/pending/obj/Vpending_tb" +corrupt
expect pass chain "$work/chain/obj/Vchain_tb"
expect fail chain_corrupt "$work/chain/obj/Vchain_tb" +corrupt

s=$work/sched/obj/Vsched_tb
expect pass sched_limit4 sched_run "$s" "$work/sched_limit4.log" ""
expect pass sched_limit10 sched_run "$s" "$work/sched_limit10.log" "" +limit=10
expect pass sched_short sched_run "$s" "$work/sched_short.log" "" +delay_min=5 +delay_span=0
expect pass sched_round_trip sched_run "$s" "$work/sched_round_trip.log" "" +delay_min=3200 +delay_span=300 \
  +matrices=16 +threshold=16 +limit=6
expect pass sched_drop sched_run "$s" "$work/sched_drop.log" "" +drop_at=150000 +matrices=30
expect pass sched_watchdog sched_run "$s" "$work/sched_watchdog.log" --watchdog +lose_at=900
expect fail sched_corrupt sched_run "$s" "$work/sched_corrupt.log" "" +corrupt

a=$work/agree/obj/Vagree_tb
expect pass agree sched_run "$a" "$work/agree.log" --agree
expect fail agree_corrupt sched_run "$a" "$work/agree_corrupt.log" --agree +corrupt

l=$work/link/obj/Vlink_tb
expect pass link_three link_run "$l" "$work/link_three.log" ""
expect pass link_two link_run "$l" "$work/link_two.log" "" +chips=2
expect pass link_single link_run "$l" "$work/link_single.log" "" +chips=1 +matrices=20
expect pass link_tail_first link_run "$l" "$work/link_tail_first.log" "" +run0=3000 +run1=1500 +run2=10
expect pass link_run_cleared link_run "$l" "$work/link_run_cleared.log" "" +pause_at=150000 +matrices=30
expect pass link_lost_word link_run "$l" "$work/link_lost_word.log" --watchdog +lose_at=20000 +matrices=30
expect pass link_long link_run "$l" "$work/link_long.log" "" +link_delay=1500 +matrices=16 +frame_period=3500

# agreement and restart cases of the chain model's four rules
crossed_sync=(+chips=2 +run0=20 +run1=4200 +link_delay=300)
lost_start=(+lose_kind=7 +lose_chip=1 +lose_dir=1 +matrices=20 +max_cycles=1000000)
lost_restart=(+chips=2 +frame_period=40000 +matrices=4 +max_cycles=1000000 +pause_chip=1 +pause_at=140000 +lose_kind=5 +lose_chip=1
              +lose_dir=1 +lose_after=140000)
late_start=(+chips=2 +link_delay=1100 +frame_period=2800 +fast_period=530 +fast_until=9000 +matrices=8 +lead=2)
expect pass link_crossed_sync link_run "$l" "$work/link_crossed_sync.log" "" "${crossed_sync[@]}"
expect pass link_lost_start link_run "$l" "$work/link_lost_start.log" "" "${lost_start[@]}"
expect pass link_lost_restart link_run "$l" "$work/link_lost_restart.log" --errors "${lost_restart[@]}"
expect pass link_late_start link_run "$l" "$work/link_late_start.log" --lead=2 "${late_start[@]}"
expect fail link_corrupt link_run "$l" "$work/link_corrupt.log" "" +corrupt

# the group lead at full estimator rate over a round trip of 3,500 cycles: the reset value agrees,
# a lead of two ends every agreement in a late start; a chip with another lead must be found
full_rate=(+link_delay=868 +frame_period=512 +frame_words=511 +matrices=16)
short_lead=(+lead=2 +no_output +max_cycles=200000)
expect pass link_full_rate link_run "$l" "$work/link_full_rate.log" "" "${full_rate[@]}"
expect fail link_full_rate_corrupt link_run "$l" "$work/link_full_rate_corrupt.log" "" "${full_rate[@]}" +corrupt_lead
expect pass link_short_lead link_run "$l" "$work/link_short_lead.log" "--late --lead=2" "${full_rate[@]}" "${short_lead[@]}"
expect fail link_short_lead_corrupt link_run "$l" "$work/link_short_lead_corrupt.log" "--late --lead=2" "${full_rate[@]}" \
  "${short_lead[@]}" +corrupt_lead

# links of one and two cycles, and a malformed word at a random chip after each of 14 agreements:
# every chip must start a slot's first turn in the join's arrival order; the seeds are runs in which
# a first turn at the head or the middle once came ahead of the chip east of it
short_links=(+inject=14 +limit=3 +matrices=16 +frame_period=512 +frame_words=511)
for seed in 6 18 21 27 29; do
  expect pass "link_one_cycle_$seed" link_run "$l" "$work/link_one_cycle_$seed.log" --agreements=14 "${short_links[@]}" \
    +link_wire +verilator+seed+$seed
done
for seed in 9 27; do
  expect pass "link_two_cycles_$seed" link_run "$l" "$work/link_two_cycles_$seed.log" --agreements=14 "${short_links[@]}" \
    +link_delay=0 +verilator+seed+$seed
done
expect fail link_one_cycle_corrupt link_run "$l" "$work/link_one_cycle_corrupt.log" --agreements=14 "${short_links[@]}" \
  +link_wire +verilator+seed+6 +corrupt

# requests that meet in one cycle
for case in both_restarts partial_and_full restart_and_word loaded_and_join sync_and_start load_and_marker \
            request_and_restart run_cleared load_and_drop read_and_write; do
  expect pass "meet_$case" "$work/meet/obj/Vmeet_tb" +case="$case"
  expect fail "meet_${case}_corrupt" "$work/meet/obj/Vmeet_tb" +case="$case" +corrupt
done

# mutants: each is a small change that one of the tests above must catch; a mutant that does not
# build counts as a failure of the run, not as caught; a link mutant names the link case's mode and
# arguments after the test
mutant() {
  local name=$1 file=$2 expression=$3 test=$4
  shift 4
  local copy=$work/mutant_rtl_$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/*.sv "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$rtl/$file" "$copy/$file"; then
    fail "mutant $name did not change $file"
    return
  fi
  case $test in
    pending) top=pending_tb; files=(pending_tb.sv) ;;
    chain) top=chain_tb; files=(chain_tb.sv) ;;
    sched) top=sched_tb; files=(sched_tb.sv) ;;
    link) top=link_tb; files=(link_node.sv link_tb.sv) ;;
    agree) top=agree_tb; files=(agree_tb.sv) ;;
  esac
  if ! build "mutant_$name" "$top" "$copy" "${files[@]}"; then
    fail "mutant $name does not build"
    return
  fi
  local binary=$work/mutant_$name/obj/V$top
  case $test in
    sched) expect fail "mutant_$name" sched_run "$binary" "$work/mutant_$name.log" "" ;;
    agree) expect fail "mutant_$name" sched_run "$binary" "$work/mutant_$name.log" --agree ;;
    link) expect fail "mutant_$name" link_run "$binary" "$work/mutant_$name.log" "$@" ;;
    *) expect fail "mutant_$name" "$binary" ;;
  esac
}

if [[ $mutants == 1 ]]; then
  mutant no_bypass svd_pending.sv 's/bypass <= local_index_next == look_entry_next/bypass <= 1'"'"'b0 \&\& local_index_next == look_entry_next/' pending
  mutant lone_field_write svd_pending.sv 's/assign full_complete = full_mask == .1;/assign full_complete = full_mask != 4'"'"'b0;/' pending
  mutant short_pipeline svd_chain.sv 's/add_valid <= east_stage_valid;/add_valid <= west_partial;/' chain
  mutant no_carry svd_chain.sv 's/assign partial_sum = east_stage\[SUM_W-1:0\] + look_value;/assign partial_sum = east_stage[SUM_W-1:0] ^ look_value;/' chain
  mutant odd_idle svd_sched_pair.sv 's/assign j = 4.(index) + 4.(odd);/assign j = 4'"'"'(index);/' sched
  mutant early_sweep_end svd_sched_turn.sv 's/job_even - 5.d2;/job_even - 5'"'"'d3;/' sched
  mutant any_start svd_sched.sv 's/assign start_take = east_start \&\& syncing;/assign start_take = east_start \&\& !single;/' \
    link "" "${crossed_sync[@]}"
  mutant no_start_timeout svd_sched.sv 's/start_timeout <= repeat_tick \&\& syncing \&\& start_aged;/start_timeout <= 1'"'"'b0;/' \
    link "" "${lost_start[@]}"
  mutant drop_unexpected svd_chain.sv 's/restart_request || (chain_error \&\& !quiet)/restart_request/' \
    link --errors "${lost_restart[@]}"
  mutant raise_carry svd_sched.sv "s/| (lead_wide\[GROUP_W-2:0\] \& ~rx_west_value\[GROUP_W-2:0\]), 1'b1};/| (lead_wide[GROUP_W-2:0] \& ~rx_west_value[GROUP_W-2:0]), 1'b0};/" agree
  mutant fixed_lead svd_sched.sv "s/assign lead_wide = GROUP_W'(lead);/assign lead_wide = GROUP_W'(2);/" agree
  mutant no_join_wait svd_sched_turn.sv 's/ \&\& !evaluated\[slot\] \&\& !join_young\[slot\];/ \&\& !evaluated[slot];/' \
    link --agreements=14 "${short_links[@]}" +link_wire +verilator+seed+6
  mutant late_start svd_sched.sv 's/late_start <= start_check \&\& seen_valid/late_start <= 1'"'"'b0 \&\& seen_valid/' \
    link --lead=2 "${late_start[@]}"
fi

echo "core: $passed passed, $failed failed"
[[ $failed == 0 ]]
