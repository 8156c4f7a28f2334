# Repair and detailed placement

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
read_db $out_dir/5_1_global.odb
read_kit_libs $level SS
read_constraints constraints/$level/func.sdc
set_level_layers $level
set_dont_use $dont_use_cells
estimate_parasitics -placement

# fix slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20

# legalize before timing repair
detailed_placement
estimate_parasitics -placement

# Cap timing repair at 70% of the free core, counted the resizer's way,
# which includes the macros and, at the top, the partitions.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / 1.0e6}]
  }
}
set max_utilization [expr {100.0 * ($macro_area + 0.7 * ($core_area - $macro_area)) / $core_area}]
puts "repair cap [format %.1f $max_utilization]% of the core ([format %.0f $macro_area] um2 of macros in [format %.0f $core_area] um2)"

# repair setup at the slow corner
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $max_utilization

# legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $out_dir/5_2_place.odb
puts "placement of $level done"
