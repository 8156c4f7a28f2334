#!/bin/bash
# Arithmetic unit synthesis and timing

set -eu
cd "$(dirname "$0")/../../.."

out=${ARITH_TIMING:-build/arith/timing}
lib=${ARITH_LIB:-build/arith/lib}
mkdir -p "$out" "$lib"

# Unpack the SS libraries
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT}_SS_nldm_*.lib.gz; do
  target=$lib/$(basename "$file" .gz)
  [ -f "$target" ] || gunzip -c "$file" > "$target"
done
cp -n "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$lib/"

export UNIT_LIB_DIR=$lib
export UNIT_OUT_DIR=$out
export UNIT_SOURCES="$(ls rtl/ssm_pkg.sv rtl/ssm_fp_*.sv rtl/ssm_*_datapath.sv rtl/ssm_front_silu.sv 2>/dev/null)"

for top in ${*:-ssm_fp_mul ssm_fp_add ssm_fp_mul_bf16 ssm_fp_mul_narrow ssm_fp_mul_silu ssm_fp_add_compact ssm_fp_mul_narrow_compact ssm_fp_decay ssm_fp_logistic ssm_disc_datapath ssm_conv_datapath ssm_gate_datapath ssm_front_silu}; do
  export UNIT_TOP=$top
  echo "== $top: synthesizing"
  timeout 900 yosys -q -l "$out/$top.yosys.log" -c tests/unit/arith/synth.tcl > /dev/null
  cells=$(awk '/ cells$/ {count = $1} END {print count}' "$out/$top.stat")
  flops=$(grep -c 'DFFHQN' "$out/$top.v" || true)
  echo "== $top: timing"
  slack=$(timeout 300 sta -no_init -exit tests/unit/arith/sta.tcl 2>&1 | awk '/worst slack/ {print $NF}')
  echo "$top: $cells cells, $flops flops, worst slack $slack ps"
done
