#!/bin/sh
# Partition unit tests

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${PART_BUILD:-$root/build/part}
package=${PART_PACKAGE:-$root/rtl/ssm_pkg.sv}
fp_sources=$(ls "$root"/rtl/ssm_fp_*.sv)
sources="$root/tests/unit/infra/ICGx1_ASAP7_75t_R.v $root/rtl/ssm_clock_gate.sv
  $root/rtl/ssm_bist_collar.sv $root/rtl/ssm_sram_256x128.sv $root/models/fakeram_256x128.v
  $root/rtl/ssm_part_hold.sv $root/rtl/ssm_part_fifo.sv $root/rtl/ssm_part_order.sv $root/rtl/ssm_state_mem.sv $root/rtl/ssm_lane.sv
  $root/rtl/ssm_part_pagein.sv $root/rtl/ssm_part_pageout.sv $root/rtl/ssm_part_results.sv $root/rtl/ssm_part.sv"
passed=0
failed=0
mkdir -p "$build"

# run one bench and count its checks
run() {
  log=$1
  shift
  echo "run $log: $*"
  timeout 120 "$@" > "$build/$log.log" 2>&1
  grep -E '^(PASS|FAIL)' "$build/$log.log" | sed 's/^/  /'
  pass_count=$(grep -c '^PASS' "$build/$log.log")
  fail_count=$(grep -c '^FAIL' "$build/$log.log")
  if ! grep -q ' passed, 0 failed' "$build/$log.log" && [ "$fail_count" -eq 0 ]; then
    echo "  FAIL $log did not finish"
    fail_count=1
  fi
  passed=$((passed + pass_count))
  failed=$((failed + fail_count))
}

for lanes in ${PART_LANES:-2 1 3}; do
  work=$build/lanes$lanes
  mkdir -p "$work"

  # package with this lane count and vectors from the model
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$package" > "$work/ssm_pkg.sv"
  python3 "$root/tests/unit/part/gen_vectors.py" "$work/vectors" "$lanes" || exit 1

  # build the bench
  echo "build LANES = $lanes"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module part_tb \
    -Mdir "$work/obj" "$work/ssm_pkg.sv" $fp_sources $sources "$root/tests/unit/part/part_tb.sv" \
    > "$work/build.log" 2>&1 || { echo "  FAIL build, see $work/build.log"; failed=$((failed + 1)); continue; }

  run "lanes${lanes}" "$work/obj/Vpart_tb" "+vectors=$work/vectors"
  if [ "$lanes" -eq 2 ]; then
    run "lanes2_fault" "$work/obj/Vpart_tb" "+vectors=$work/vectors" +ram_fault=u_state_mem.u_mem2 +fault_macro=2
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
