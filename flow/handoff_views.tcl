# Hand-off timing model and abstract of one level

source flow/settings.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir build/flow/$level
set handoff_dir build/handoff
file mkdir $handoff_dir/work

# read the final layout at one corner
read_db $out_dir/9_final.odb
read_kit_libs $level $corner
set_level_layers $level
read_spef $out_dir/9_final.spef
set ::clock_tree_built 1

# Read the functional constraints with every set_driving_cell dropped,
# because write_timing_model would count the driver into every arc. The
# top's interface file sets it without the partition's guard, and editing
# it would restart the top's flow from the clock tree.
set dropped 0
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::dropped
}
read_constraints constraints/$level/func.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
puts "dropped $dropped set_driving_cell commands"
set_propagated_clock [all_clocks]
read_spef $out_dir/9_final.spef

# The model takes the source latency as its own.
set_clock_latency -source 0 [all_clocks]

# Keep the constraints that the model is written from, and stop if a
# driver got through.
set model_sdc $handoff_dir/work/${level}_$corner.model.sdc
write_sdc -digits 4 $model_sdc
if {[string first set_driving_cell [exec cat $model_sdc]] >= 0} {
  stop_flow "$model_sdc still sets an input driver"
}
write_timing_model $handoff_dir/${level}_$corner.lib

# Write one abstract, from the slow session, without
# -bloat_occupied_layers, as flow/abstract.tcl does for the partition.
if {$corner eq "SS"} {
  write_abstract_lef $handoff_dir/$level.lef
}
puts "$corner views of $level done"
