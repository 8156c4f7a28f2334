# Global route

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
read_db $out_dir/6_cts.odb
read_corner_libs $level {SS FF}
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_level_layers $level
set_dont_use $dont_use_cells

# Leave room on M2 for pin access beside the rails, and on M5 and M6 for
# the straps.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.25

# route
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global route"

# Fix slew and capacitance on the routed wires. At the top, no wire runs
# longer than 150 um unbuffered: the band's buses run side by side to the
# far partitions, and their coupling, which this estimate leaves out, made
# an INVx3 driving 350 um extract at 432 ps of slew against 320 (run
# top-r5, 105 pins over after routing, 18 on this estimate).
if {$level eq "ssm_top"} {
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
global_route -start_incremental
detailed_placement -max_displacement {160 110}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Repair setup at the slow corner and hold at both, on routed parasitics.
# The top's long wires extracted 46 ps slower than this estimate (run
# top-r3), so it repairs setup to a wider margin than the partition.
estimate_parasitics -global_routing
set setup_margin [dict get {ssm_part 5 ssm_top 40} $level]
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Give the top's memories and partitions 10 ps more hold uncertainty while
# repairing. A history macro's address pin extracted 14 ps faster than this
# estimate (run top-r3), and so did a band flip-flop into partition 3
# (run top-r5, -5.3 ps at FF). A 20 ps margin everywhere asked for delay
# cells on 8,542 endpoints, mostly scan inputs.
if {$level eq "ssm_top"} {
  set memory_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name == clk || name == rclk || name == wclk"]
  set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == ssm_part"] -filter "name == clk"]
  puts "[llength $memory_clocks] memory and [llength $partition_clocks] partition clock pins get 20 ps of hold uncertainty"
  set_clock_uncertainty -hold 20 [concat $memory_clocks $partition_clocks]
}

# Hold takes the smallest delay cell only, as after the tree.
set hold_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
if {[llength $hold_cells] == 0} {
  stop_flow "no delay cell in the libraries"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {160 110}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# Repair antennas where the technology has rules. The ASAP7 LEF has none,
# and the checker then spends half an hour on the routing guides to find
# nothing.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $report_dir/groute_antennas.rpt
} else {
  puts "no antenna rules in the technology"
}

# check and report
check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt
report_corner_slack "after repair"
report_design_area
write_db $out_dir/7_groute.odb
puts "global route of $level done"
