# Final database, netlist, parasitics and GDS

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
set start [expr {[info exists ::env(FLOW_START)] ? $::env(FLOW_START) : "8_route"}]
read_db $out_dir/$start.odb
read_corner_libs $level {SS FF}
set_level_layers $level

# Swap the drivers that flow/vt_swap.tcl found near the slew limit on this
# start database to their low-Vt twins. Same footprint, same pins, so the
# routing stands.
set swap_file $report_dir/vt_swap.tcl
if {![file exists $swap_file] || [file mtime $swap_file] < [file mtime $out_dir/$start.odb]} {
  stop_flow "$swap_file is missing or older than $start.odb: run flow/vt_swap.tcl first"
}
set swap_source [open $swap_file]
gets $swap_source swap_header
close $swap_source
if {![string match "*from $start.odb:*" $swap_header]} {
  stop_flow "$swap_file was written for another start: $swap_header"
}
source $swap_file
puts "swapped [expr {[llength [split [string trim [exec cat $swap_file]] \n]] - 1}] drivers to low Vt"

# Drop the routing keep-outs that flow/top/pdn.tcl puts beside and over
# the partitions. They steer the routers and are not layout: the final
# database keeps the partitions' own shapes from their abstract, against
# which the wires are judged. Left in, a via whose M6 landing stood within
# a keep-out's first track, 0.18 um outside partition 2's west edge, read
# as a short at sign-off (run top-r14), though no shape of the partition
# lies there.
set keep_outs 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr keep_outs
}
puts "removed $keep_outs routing keep-outs"

# Write the database and the DEF ahead of extraction, which drops the
# router's patches.
connect_supplies
write_db $out_dir/9_final.odb
write_def $out_dir/9_final.def

# write the netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/9_final.v

# Extract with the kit's rules. They hold no via resistance, so the cuts
# take the values that the kit's RC script sets for estimation.
set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/9_final.spef

# Time the extracted layout at both corners. The parasitics are read ahead
# of the constraints, so that the port budgets count from the routed tree,
# and again after them, because a load set later is timed wrongly until
# they are read again.
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/9_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/9_final.spef
}
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew -setup -digits 1
report_corner_slack "extracted"
report_design_area

# Stream the GDS with the cells' layouts. The memories have none, so they
# stay empty.
set lefs [concat $tech_lef $cell_lefs]
foreach macro $level_macros($level) {
  lappend lefs $kit_dir/lef/$macro.lef
}
if {$level eq "ssm_top"} {
  lappend lefs [file normalize $part_dir/final/ssm_part.lef]
}
set blocks {}
if {$level eq "ssm_top"} {
  set blocks [file normalize $part_dir/9_final.gds]
}
set cell_gds {}
foreach vt $vt_flavors {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec klayout -zz -r flow/gds.py -rd tech=$kit_dir/KLayout/asap7.lyt -rd design=$out_dir/9_final.def \
  -rd top=$level -rd lefs=$lefs -rd cell_gds=$cell_gds -rd blocks=$blocks -rd {allow_empty=fake(ram|regfile).*} \
  -rd gds=$out_dir/9_final.gds >@ stdout 2>@ stderr
puts "finish of $level done"
