#!/usr/bin/env bash
# Continuous integration steps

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
  echo "ci: $name"
  mkdir -p build/ci
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# start a step in the background, with its status in build/ci/NAME.status
background() {
  local name=$1
  shift
  mkdir -p build/ci
  echo "ci: $name started in the background"
  (
    start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
      echo "passed $((SECONDS - start))" > "build/ci/$name.status"
    else
      echo "FAILED $((SECONDS - start))" > "build/ci/$name.status"
    fi
  ) &
  background_pid=$!
}

# wait for the background step and count it
collect() {
  local name=$1
  wait "$background_pid"
  local verdict seconds
  read -r verdict seconds < "build/ci/$name.status" || verdict=FAILED
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in ${seconds:-?} s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Run the flow through scan stitching of the partition and synthesis of the
# top beside the testbench steps, because neither needs the other. The two
# take about the same time, so this halves the wait.
background flow make -j2 flow-ci

# reference model and its cases
step cases make check-cases
step model make test-model

# testbench, mutants and constraints through the sign-off command
for level in ssm_part ssm_top; do
  step "$level-bench" bash -c "signoff run signoff/$level.toml -j $jobs --only lock,design,bench,coverage,mutants --out build/signoff/$level.ci | tee build/ci/$level-bench.out; exit \${PIPESTATUS[0]}"
done

collect flow

# scan shift through the partition's chains, and known outputs after reset
step ssm_part-shift python3 scripts/scan_shift_sim.py ssm_part --jobs 3
step xcheck bash scripts/xcheck/run.sh

# constraints and taps before routing
step ssm_part-early bash -c "signoff run signoff/ssm_part.toml -j $jobs --early build/flow/ssm_part/5_1_global.odb --out build/signoff/ssm_part.early"
step ssm_top-early bash -c "signoff run signoff/ssm_top.toml -j $jobs --early build/flow/ssm_top/1_synth.v --out build/signoff/ssm_top.early"

# summary
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
