#!/bin/sh
# Partition synthesis and timing check for one to three lanes

set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${PART_BUILD:-$root/build/part}
package=${PART_PACKAGE:-$root/rtl/ssm_pkg.sv}
mkdir -p "$build/lib"

# unpack the slow-corner RVT libraries
for group in AO INVBUF OA SIMPLE SEQ; do
  for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_*; do
    case $lib in
      *.gz) gunzip -c "$lib" > "$build/lib/$(basename "$lib" .gz)" ;;
      *) cp "$lib" "$build/lib/" ;;
    esac
  done
done

for lanes in ${PART_LANES:-1 2 3}; do
  work=$build/synth$lanes
  mkdir -p "$work"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$package" > "$work/ssm_pkg.sv"

  # synthesize
  echo "synthesize LANES = $lanes"
  PART_BUILD=$build PART_PACKAGE=$work/ssm_pkg.sv PART_NETLIST=$work/ssm_part.v \
    yosys -q -c "$root/tests/unit/part/synth.tcl" -l "$work/yosys.log" > /dev/null
  awk '/Printing statistics/{p++} p==2' "$work/yosys.log" | grep -E ' cells$| fakeram_256x128$| DFF| ICG' | sed 's/^/  /'

  # time it at the slow corner
  echo "time LANES = $lanes"
  PART_BUILD=$build PART_NETLIST=$work/ssm_part.v openroad -no_init -threads 2 -exit "$root/tests/unit/part/sta.tcl" \
    > "$work/sta.log" 2>&1
  grep -E 'slack|^wns' "$work/sta.log" | sed 's/^/  /'
done
