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

# repair setup at the slow corner
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70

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
