#!/bin/bash
# Top smoke test

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/control/unit}
package=${TOP_PACKAGE:-$root/rtl/ssm_pkg.sv}
cd "$root"
mkdir -p "$build"

passed=0
failed=0

# build the bench against the whole RTL
echo "run.sh: building top_tb"
sources=$(ls rtl/ssm_*.sv | grep -v '^rtl/ssm_pkg.sv$')
if ! verilator --binary --timing -j 2 --assert -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_tb -Mdir "$build/top_tb" -o top_tb \
    "$package" models/*.v tests/unit/infra/ICGx1_ASAP7_75t_R.v $sources tests/unit/top/top_tb.sv \
    > "$build/build.log" 2>&1; then
  echo "run.sh: top_tb does not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run each case end to end, one with a core reset during the first fill, then
# March C- clean and with a stuck bit in macro 1 of partition 2
for run in small workload repeat resident mode_switch numerics "small +reset_at=1000" \
    "small +mbist" "small +mbist +ram_fault=u_part2.u_state_mem.u_mem1 +expect_fail=200"; do
  set -- $run
  name=$1
  shift
  log="$build/$(echo "$run" | tr -c 'a-zA-Z0-9_\n' '_').log"
  echo "run.sh: case $run"
  timeout 600 "$build/top_tb/top_tb" +case=tests/cases/$name "$@" > "$log" 2>&1
  grep -E "^(core reset|first request|pass interval|FIGURE|L2 check|MBIST|FAIL|PASS)|Assertion" "$log" | head -20
  if grep -q "^PASS" "$log" && ! grep -q -E "^FAIL|Assertion failed|%Error" "$log"; then
    passed=$((passed + 1))
  else
    echo "run.sh: case $run failed, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
