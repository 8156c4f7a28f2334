# Unit inventory of one level

yosys -import
source flow/settings.tcl

set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
file mkdir $report_dir
set rtl_files [split [string trim $::env(RTL_FILES)]]

# Map for the slow corner, the one that sets the clock.
set libs [corner_libs SS]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# read cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib $lib
}
foreach macro $level_macros($level) {
  read_liberty -lib $lib_dir/$macro.lib
}

# elaborate
set slang_args [list -D SYNTHESIS --ignore-assertions --best-effort-hierarchy --top $level]
if {$level eq "ssm_top"} {
  lappend slang_args --blackboxed-module ssm_part
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# Clear the parameters that the front end hangs on partition instances,
# generate variables among them, which the netlist readers reject.
if {$level eq "ssm_top"} {
  set cells [tee -q -s result.string dump t:ssm_part]
  set names {}
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:ssm_part
  }
}

# Keep every register of the top as a flop of its own. Merged equal flops,
# recoded state machines and flops moved into memory read ports left 1,778
# registers that the rtl check could not pair with the RTL (run top-r8), and
# the merges also joined the band's per-side flops. The partition's check
# passes without this, and its netlist is frozen.
set keep_registers [expr {$level eq "ssm_top"}]
set synth_args {}
if {$keep_registers} {
  yosys proc
  setattr -set keep 1 t:\$dff t:\$adff t:\$aldff t:\$dffsr t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce
  set synth_args {-nofsm -nordff}
}

# generic synthesis, keeping the hierarchy
synth -top $level -noabc {*}$synth_args -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# map flops and logic as the flat synthesis does
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
if {$keep_registers} {
  setattr -unset keep t:DFF*
}
opt
setundef -zero
set constraints $out_dir/abc_inventory.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(PERIOD_PS)
opt_clean -purge

# report cells by module
tee -q -o $report_dir/inventory.json stat -json {*}$lib_args
puts "inventory of $level done"
