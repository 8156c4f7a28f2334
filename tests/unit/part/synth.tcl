# Partition synthesis check

yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set build $::env(PART_BUILD)
set package $::env(PART_PACKAGE)
set libs [lsort [glob $build/lib/*.lib]]

# cells and the macro as black boxes
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
foreach lib $libs {
  read_liberty -lib $lib
}

# read the partition
set sources [list $package {*}[lsort [glob $root/rtl/ssm_fp_*.sv]]]
foreach name {ssm_clock_gate ssm_bist_collar ssm_sram_256x128 ssm_part_hold ssm_part_fifo ssm_part_order ssm_state_mem ssm_lane
              ssm_part_pagein ssm_part_pageout ssm_part_results ssm_part} {
  lappend sources $root/rtl/$name.sv
}
read_slang {*}$sources --top ssm_part
chformal -remove

# keep the running sum of the lane loop for the timing report
setattr -set keep 1 w:*.previous_sum

# map to the SS cells
synth -top ssm_part -flatten
dfflibmap -liberty $build/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -D 1000 {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
write_verilog -noattr $::env(PART_NETLIST)
