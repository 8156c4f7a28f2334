# Partition views for the top

source flow/settings.tcl
set level ssm_part
set corner $::env(CORNER)
set out_dir build/flow/$level

# Write the views of the placed or the routed partition (VIEW_STAGE place
# or final). The top's floorplan and placement may use the placed views,
# its clock tree onward the routed ones.
set stage place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
if {$stage ni {place final}} {
  stop_flow "VIEW_STAGE must be place or final, not $stage"
}

# Read the constraints without the input driver, because the timing model
# would count it into every arc.
set ::timing_view 1
if {$stage eq "final"} {
  read_db $out_dir/9_final.odb
  read_kit_libs $level $corner
  set_level_layers $level

  # Read the extracted wires ahead of the constraints, so that the port
  # budgets count from the routed tree, and again after them, because a
  # load set later is timed wrongly until the parasitics are read again.
  read_spef $out_dir/9_final.spef
  set ::clock_tree_built 1
  read_constraints constraints/$level/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $out_dir/9_final.spef
} else {
  read_db $out_dir/5_3_scan.odb
  read_kit_libs $level $corner
  read_constraints constraints/$level/func.sdc
  set_level_layers $level
  estimate_parasitics -placement
}

# The model takes the source latency as its own.
set_clock_latency -source 0 [all_clocks]
set view_dir [expr {$stage eq "final" ? "$out_dir/final" : $out_dir}]
file mkdir $view_dir
write_timing_model $view_dir/${level}_$corner.lib

# Give the mean clock arrival at the port flip-flops of the routed
# partition, from its clock pin, which the top balances its tree against.
if {$stage eq "final"} {
  source flow/clock_insertion.tcl
  set registers [flow_port_registers]
  lassign [flow_register_arrivals $registers] count mean least greatest
  set out [open $view_dir/${level}_$corner.clock w]
  puts $out "# Late clock arrival at the port flip-flops of $level, $corner corner, from its clock pin (ps)"
  puts $out "# written by flow/abstract.tcl from the routed database and its extracted wires"
  puts $out [format "port_flip_flops %d" $count]
  puts $out [format "mean %.1f" $mean]
  puts $out [format "least %.1f" $least]
  puts $out [format "greatest %.1f" $greatest]
  close $out
  puts [format "%s: %d port flip-flops, clock arrival mean %.1f ps (%.1f to %.1f)" $corner $count $mean $least $greatest]
}

# Write one LEF, from the slow session. It is written without
# -bloat_occupied_layers, which drops the M6 supply pins, so the top keeps
# its own routing out of the partitions by obstructions.
if {$corner eq "SS"} {
  write_abstract_lef $view_dir/$level.lef
}
puts "$corner $stage views of $level done"
