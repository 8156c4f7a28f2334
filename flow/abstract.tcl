# Partition views for the top

source flow/settings.tcl
set level ssm_part
set corner $::env(CORNER)
set out_dir build/flow/$level
read_db $out_dir/5_2_place.odb
read_kit_libs $level $corner

# Read the constraints without the input driver, because the timing model
# would count it into every arc.
set ::timing_view 1
read_constraints constraints/$level/func.sdc
set_level_layers $level
estimate_parasitics -placement

# The model takes the source latency as its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model $out_dir/${level}_$corner.lib

# Write one LEF, from the slow session. It is written without
# -bloat_occupied_layers, which drops the M6 supply pins, so the top keeps
# its own routing out of the partitions by obstructions.
if {$corner eq "SS"} {
  write_abstract_lef $out_dir/$level.lef
}
puts "$corner views of $level done"
