#!/usr/bin/env bash
# Sign-off of both levels and the own checks

set -u
cd "$(dirname "$0")/.."
jobs=${JOBS:-4}
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name"
  mkdir -p build/signoff/logs
  if "$@" > "build/signoff/logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of build/signoff/logs/$name.log:"
    tail -n 15 "build/signoff/logs/$name.log" | sed 's/^/    /'
  fi
}

# the sign-off command, partition first, since the top needs its verdict;
# RECORD=1 lets it add its figures to runs/signoff.csv
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
# OWN_ONLY=1 runs only the own checks, on sign-off folders already written
if [ "${OWN_ONLY:-0}" != 1 ]; then
  for level in ssm_part ssm_top; do
    step "$level" signoff run signoff/$level.toml -j "$jobs" "${record[@]}" --out build/signoff/$level
    grep -E "^SIGNOFF" "build/signoff/logs/$level.log"
  done
fi

# targets that the command does not measure
for level in ssm_part ssm_top; do
  step "$level-utilization" env LEVEL=$level openroad -no_init -no_splash -threads 2 -exit scripts/check_utilization.tcl
  step "$level-scan" python3 scripts/check_scan.py $level
  step "$level-shift" python3 scripts/scan_shift_sim.py $level --jobs 3
done
step slvt python3 scripts/check_slvt.py
step broadcast python3 scripts/check_broadcast.py
step xcheck bash scripts/xcheck/run.sh
step ir python3 scripts/ir_sum.py

# timing across both levels, one corner a session
for mode in func shift mbist; do
  for corner in SS FF; do
    step "flat-$mode-$corner" env MODE=$mode CORNER=$corner sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl
  done
done

# clock insertion and skew across both levels
for mode in func mbist; do
  for corner in SS FF; do
    step "clock-$mode-$corner" env MODE=$mode CORNER=$corner sta -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl
  done
done

# summary
if [ "$failed" -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
