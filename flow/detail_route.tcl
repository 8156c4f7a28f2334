# Detailed route

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
read_db $out_dir/7_groute.odb

# Route on the threads that openroad was started with, and keep signals
# within the level's layers.
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
puts "routing on [ord::thread_count] threads, signals on $signal_layers($level)"
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Check antennas where the technology has rules, and completeness.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  puts "antenna violations: [check_antennas -report_file $report_dir/route_antennas.rpt]"
} else {
  puts "no antenna rules in the technology"
}
if {![design_is_routed -verbose]} {
  stop_flow "$level has unrouted nets"
}

# Fill every gap in the rows after routing, each Vt with its own filler
# to continue its implant. Decap cells stay out, because their M1 can
# break spacing to the routed wires.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

report_design_area
write_db $out_dir/8_route.odb
puts "detailed route of $level done"
