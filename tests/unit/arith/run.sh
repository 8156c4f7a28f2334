#!/bin/bash
# Arithmetic unit benches

set -u
cd "$(dirname "$0")/../../.."

build=${ARITH_BUILD:-build/arith/sim}
mkdir -p "$build"

benches=${*:-"fp_mul fp_add mul_bf16 mul_narrow decay logistic disc conv gate"}
sources=$(ls rtl/ssm_pkg.sv rtl/ssm_fp_*.sv rtl/ssm_*_datapath.sv rtl/ssm_front_silu.sv 2>/dev/null)
passed=0
failed=0

for bench in $benches; do
  echo "== $bench: building"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${bench}_tb" -Mdir "$build/$bench" \
      $sources "tests/unit/arith/${bench}_tb.sv" > "$build/$bench.build.log" 2>&1; then
    echo "== $bench: build failed, see $build/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  runs=$bench
  if [ "$bench" = mul_bf16 ] || [ "$bench" = mul_narrow ] || [ "$bench" = decay ]; then
    python3 tests/unit/arith/token_vectors.py "$build" > /dev/null
  fi
  if [ "$bench" = logistic ]; then
    python3 tests/unit/arith/silu_corner.py "$build/silu_corner.hex"
    runs="$bench ${bench}_corner"
  fi

  for run in $runs; do
    echo "== $run: running"
    arguments=""
    if [ "$run" = logistic_corner ]; then
      arguments="+vectors=$build/silu_corner.hex"
    fi
    if [ "$run" = mul_bf16 ] || [ "$run" = mul_narrow ] || [ "$run" = decay ]; then
      arguments="+vectors=$build/$run.hex"
    fi
    "$build/$bench/V${bench}_tb" $arguments | tee "$build/$run.log"
    if grep -qx PASS "$build/$run.log" && ! grep -qx FAIL "$build/$run.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
