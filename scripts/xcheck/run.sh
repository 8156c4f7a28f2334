#!/bin/bash
# Unknown output check of the top

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/xcheck}
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$build"

# list the top's RTL, optionally from a copy
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ssm_top.json'))['files']))")
files=$(echo "$files" | sed "s#rtl/#$rtl_dir/#g")
echo "xcheck: RTL from $rtl_dir"

# Elaborate in Yosys and write plain Verilog, because Icarus cannot read
# the SystemVerilog (unpacked array parameters, arrays indexed in ports).
# Only processes are turned into logic, nothing is optimized.
cat > "$build/elaborate.ys" <<EOF
read_liberty -lib $kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $kit_lib/fakeram_256x128.lib $kit_lib/fakeram7_64x256.lib
read_liberty -lib $kit_lib/fakeram7_256x32.lib $kit_lib/fakeregfile_64x64.lib
read_slang --ignore-assertions --top ssm_top $files
hierarchy -check -top ssm_top
proc
bwmuxmap
write_verilog -noattr $build/ssm_top_rtl.v
EOF
if ! yosys -q -l "$build/elaborate.log" "$build/elaborate.ys" > /dev/null 2>&1; then
  echo "XCHECK FAIL elaboration, see $build/elaborate.log"
  exit 1
fi
echo "xcheck: elaborated into $build/ssm_top_rtl.v"

# Compile with the models of the macros and the clock gate cell. Take the
# kit's clock gate model only where the project has none of its own.
models=(models/*.v)
if [ ! -f models/ICGx1_ASAP7_75t_R.v ]; then
  models+=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi
if ! iverilog -g2012 -gno-specify -o "$build/xcheck.vvp" -s xcheck_tb "${models[@]}" \
    "$build/ssm_top_rtl.v" scripts/xcheck/xcheck_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | head -20
  echo "XCHECK FAIL compile, see $build/compile.log"
  exit 1
fi
echo "xcheck: compiled"

# run
vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
grep -E "^(xcheck|XCHECK)" "$build/run.log"
if ! grep -q "^XCHECK PASS$" "$build/run.log"; then
  exit 1
fi
