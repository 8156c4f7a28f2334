# Top flop count, partitions as black boxes

yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]

# macros and the clock gate cell as black boxes
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# read the whole RTL and keep the hierarchy for the count
set sources [list $root/rtl/ssm_pkg.sv]
foreach file [lsort [glob $root/rtl/ssm_*.sv]] {
  if {[file tail $file] ne "ssm_pkg.sv"} {
    lappend sources $file
  }
}
read_slang {*}$sources --top ssm_top --ignore-assertions --keep-hierarchy

# keep the partition out
blackbox {ssm_part*}
hierarchy -top ssm_top
synth -top ssm_top
stat -top ssm_top
write_json $::env(TOP_JSON)
