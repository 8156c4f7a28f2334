#!/usr/bin/env bash
# Token path unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/tokenarea
mkdir -p "$build"

# compute the expected values
for case in small numerics; do
  echo "expected values for tests/cases/$case"
  python3 tests/unit/token/expect.py "tests/cases/$case" "$build/$case" --packets 4 || exit 1
done

# build the testbench
echo "building the testbench"
sources=(
  rtl/ssm_pkg.sv
  models/fakeram_256x128.v models/fakeram7_64x256.v models/fakeram7_256x32.v models/fakeregfile_64x64.v
  rtl/ssm_bist_collar.sv rtl/ssm_bist_collar_2p.sv
  rtl/ssm_sram_256x128.sv rtl/ssm_sram_64x256.sv rtl/ssm_sram_256x32.sv rtl/ssm_sram_64x64.sv
  rtl/ssm_fp_*.sv
  rtl/ssm_conv_datapath.sv rtl/ssm_gate_datapath.sv rtl/ssm_disc_datapath.sv
  rtl/ssm_params.sv rtl/ssm_front.sv rtl/ssm_front_bc.sv rtl/ssm_front_silu.sv rtl/ssm_xz_buffer.sv
  rtl/ssm_disc.sv rtl/ssm_gate.sv rtl/ssm_token_path.sv
  tests/unit/token/token_tb.sv
)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module token_tb -Mdir "$build/obj" -o token_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# run every test
passed=0
failed=0
runs=(
  "small +test=basic"
  "small +test=stall +seed=3"
  "small +test=framing"
  "small +test=resident"
  "small +test=reset"
  "numerics +test=basic +packets=4"
  "numerics +test=reloads +packets=4 +seed=5"
  "small +test=bist"
  "small +test=bist +ram_fault=u_xz_ram"
  "small +test=bist +ram_fault=u_hist1_ram"
)
for entry in "${runs[@]}"; do
  case=${entry%% *}
  run=${entry#* }
  name=$(echo "$case $run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/token_tb" +case="tests/cases/$case" +data="$build/$case" $run > "$build/$name.log" 2>&1
  if grep -q "^TEST .* PASSED" "$build/$name.log" && ! grep -qi "assert" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $case $run"
    grep -h "^FIGURE" "$build/$name.log" | head -1 | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $case $run (see $build/$name.log)"
    grep -m 5 -E "ERROR|Assertion|assert" "$build/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
