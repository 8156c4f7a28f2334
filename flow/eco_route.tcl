# Route the block again after the ECO's repairs
#
# flow/eco.tcl writes 8_eco_placed.odb with the repaired and legalized
# cells, the new global route guides and no signal wires. This stage routes
# it on those guides and fills the rows. Where the ECO had nothing to
# repair, 8_eco_placed.odb is the routed database itself, which is copied
# as it is.

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
read_db $out_dir/8_eco_placed.odb
set block [ord::get_db_block]

set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wires
  }
}
if {$wires > 0} {
  file copy -force $out_dir/8_eco_placed.odb $out_dir/8_eco.odb
  puts "$wires nets keep their wires: the ECO changed nothing, routed database copied"
  exit
}

set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
puts "routing on [ord::thread_count] threads, signals on $signal_layers($level)"
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  stop_flow "$level has unrouted nets after the ECO"
}
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

report_design_area
write_db $out_dir/8_eco.odb
puts "ECO of $level done"
