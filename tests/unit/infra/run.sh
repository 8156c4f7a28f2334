#!/bin/bash
# Infrastructure unit tests

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/infra/unit}
cd "$root"
mkdir -p "$build"

total_passed=0
total_failed=0

# build one Verilator bench
build_bench() {
  local top=$1
  shift
  echo "run.sh: building $top"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1; then
    echo "run.sh: $top does not build, see $build/$top.build.log"
    total_failed=$((total_failed + 1))
    return 1
  fi
}

# run one bench and add up its checks
run_bench() {
  local name=$1
  shift
  local log="$build/$(echo "$name" | tr -c 'a-zA-Z0-9_\n' '_').log"
  echo "run.sh: running $name"
  timeout 120 "$@" > "$log" 2>&1
  local line
  line=$(grep -E '[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  if [ -z "$line" ] || ! grep -q '^PASS$' "$log"; then
    grep -E 'FAIL|watchdog' "$log" | head -20
  fi
  if [ -z "$line" ]; then
    echo "run.sh:   no result line"
    total_failed=$((total_failed + 1))
    return
  fi
  echo "run.sh:   $line"
  local passed failed
  passed=$(echo "$line" | sed -E 's/.* ([0-9]+) passed.*/\1/')
  failed=$(echo "$line" | sed -E 's/.* ([0-9]+) failed.*/\1/')
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
}

memories="rtl/ssm_pkg.sv models/fakeram_256x128.v models/fakeram7_64x256.v models/fakeram7_256x32.v
  models/fakeregfile_64x64.v rtl/ssm_bist_collar.sv rtl/ssm_bist_collar_2p.sv rtl/ssm_sram_256x128.sv
  rtl/ssm_sram_64x256.sv rtl/ssm_sram_256x32.sv rtl/ssm_sram_64x64.sv"
ring="rtl/ssm_sync.sv rtl/ssm_reset_sync.sv rtl/ssm_ring_node.sv rtl/ssm_ring_target.sv rtl/ssm_regs.sv
  rtl/ssm_ring_regs.sv"
faults="u_sram_256x128 u_sram_64x256 u_sram_256x32 u_sram_64x64"

if build_bench sram_tb $memories tests/unit/infra/sram_tb.sv; then
  run_bench sram_tb "$build/sram_tb/Vsram_tb"
  for fault in $faults; do
    run_bench "sram_tb +ram_fault=$fault" "$build/sram_tb/Vsram_tb" +ram_fault=$fault
  done
fi

if build_bench mbist_tb $memories rtl/ssm_mbist_ctrl.sv tests/unit/infra/mbist_tb.sv; then
  run_bench mbist_tb "$build/mbist_tb/Vmbist_tb"
  for fault in $faults; do
    run_bench "mbist_tb +ram_fault=$fault" "$build/mbist_tb/Vmbist_tb" +ram_fault=$fault
  done
fi

if build_bench cells_tb rtl/ssm_sync.sv rtl/ssm_reset_sync.sv rtl/ssm_clock_gate.sv \
    tests/unit/infra/ICGx1_ASAP7_75t_R.v tests/unit/infra/cells_tb.sv; then
  run_bench cells_tb "$build/cells_tb/Vcells_tb"
fi

if build_bench ring_tb rtl/ssm_pkg.sv $ring tests/unit/infra/ring_tb.sv; then
  run_bench ring_tb "$build/ring_tb/Vring_tb"
fi

# check reset values with four-state Icarus
echo "run.sh: building xprop_tb"
if iverilog -g2012 -o "$build/xprop_tb.vvp" -s xprop_tb $memories rtl/ssm_mbist_ctrl.sv $ring \
    tests/unit/infra/xprop_tb.sv > "$build/xprop_tb.build.log" 2>&1; then
  run_bench xprop_tb vvp -n "$build/xprop_tb.vvp"
else
  echo "run.sh: xprop_tb does not build, see $build/xprop_tb.build.log"
  total_failed=$((total_failed + 1))
fi

echo "run.sh: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
