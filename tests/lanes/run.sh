#!/bin/bash
# Sign-off bench at other lane counts

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANES_BUILD:-$root/build/lanes}
package=${LANES_PACKAGE:-$root/rtl/ssm_pkg.sv}
cd "$root"
passed=0
failed=0

# design files in the order of the sign-off configuration, the package left out
sources=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/ssm_top.json'))['files'] if f != 'rtl/ssm_pkg.sv'))")
bench="tb/ssm_l2_model.sv tb/ssm_ring_master.sv tb/ssm_top_tb.sv"

# run one bench test and judge its log
run() {
  local log=$1
  shift
  echo "run.sh: $(basename "$log" .log): $*"
  timeout 900 "$@" > "$log" 2>&1
  grep -E "^(BENCH|FIGURE|l2 final|%Error)|CMD.flush|L2 reads and|Assertion|pass interval" "$log" | head -12 | sed 's/^/  /'
  if grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log"; then
    passed=$((passed + 1))
  else
    echo "run.sh: FAIL, see $log"
    failed=$((failed + 1))
  fi
}

for lanes in ${LANES_LIST:-2 3}; do
  work=$build/lanes$lanes
  mkdir -p "$work"

  # package with this lane count and cases from the model
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$package" > "$work/ssm_pkg.sv"
  echo "run.sh: cases for LANES = $lanes"
  python3 tests/lanes/gen_cases.py --out "$work/cases" --lanes "$lanes" > "$work/cases.log" 2>&1 \
    || { echo "run.sh: FAIL case generation, see $work/cases.log"; failed=$((failed + 1)); continue; }

  # build the sign-off bench with assertions
  echo "run.sh: building ssm_top_tb at LANES = $lanes"
  if ! verilator --binary --timing --assert -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module ssm_top_tb -Mdir "$work/obj" -o ssm_top_tb \
      "$work/ssm_pkg.sv" models/*.v $sources $bench > "$work/build.log" 2>&1; then
    echo "run.sh: FAIL build, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi

  # The bench reads cases under tests/cases, so the case names climb out of it.
  cases=$(realpath -s --relative-to="$root/tests/cases" "$work/cases")
  run "$work/paged.log" "$work/obj/ssm_top_tb" +test=repeat +case="$cases/paged" +l2_latency=1 +timeout=200000
  run "$work/resident.log" "$work/obj/ssm_top_tb" +test=repeat +case="$cases/resident" +l2_latency=4 +timeout=200000

  # the bench's sequences of core resets, stalls, mode changes and flushes
  run "$work/core_reset.log" "$work/obj/ssm_top_tb" +test=core_reset +case="$cases/workload"
  run "$work/stalls.log" "$work/obj/ssm_top_tb" +test=stalls +case="$cases/paged" +seed=1 +write_stall=60 +timeout=200000
  run "$work/mode_switch.log" "$work/obj/ssm_top_tb" +test=mode_switch +case="$cases/mode_switch"
  run "$work/flush_load.log" "$work/obj/ssm_top_tb" +test=flush_load +case="$cases/flush_load" +timeout=300000
  run "$work/flush_stream.log" "$work/obj/ssm_top_tb" +test=flush_stream +case="$cases/flush_stream"

  # sustained pass intervals against this lane count's limits, at the bench's L2 latency of 30
  run "$work/workload.log" "$work/obj/ssm_top_tb" +test=workload +case="$cases/paged" +l2_latency=30 +timeout=200000
  run "$work/resident_run.log" "$work/obj/ssm_top_tb" +test=workload +case="$cases/resident_run" +l2_latency=30 +timeout=200000
done

echo "run.sh: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
