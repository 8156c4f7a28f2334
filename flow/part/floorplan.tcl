# Partition floorplan

source flow/settings.tcl
set level ssm_part
set out_dir build/flow/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# read the netlist
read_kit_lefs $level
read_kit_libs $level SS
read_verilog $out_dir/1_synth.v
link_design $level
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells, and the area that the scan flops will add.
set cell_area 0.0
set scan_area 0.0
set flop_count 0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}
if {[llength $macros] != 4} {
  stop_flow "expected four state macros, found [llength $macros]"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Size the core for the target utilization of the free area. Repair and
# the clock tree are allowed 15% of the scan netlist, and taps are counted
# for one every 25 um of each row plus the row ends at the macros.
set halo 2.0
set target_utilization 0.52
set repair_allowance 0.15
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]

# Choose the height that makes the engine a strip of about 5:1, four
# partitions long beside 110 um of top tile and channels, one partition and
# a 35 um band high. The macro column and a 14 um interface strip set the
# least height.
set strip_ratio 5.0
set top_tile 110.0
set band 35.0
set least_height [expr {$macro_height + $halo + 14.0}]
set core_width 100.0
set core_height $least_height
for {set round 0} {$round < 4} {incr round} {
  set rows [expr {round($core_height / $row_height)}]
  set tap_count [expr {$rows * (ceil($core_width / 25.0) + 6)}]
  set planned_area [expr {($cell_area + $scan_area) * (1 + $repair_allowance) + $tap_count * $tap_area}]
  set core_area [expr {$planned_area / $target_utilization + $macro_area}]
  set b [expr {$strip_ratio * $band - $top_tile}]
  set height [expr {(-$b + sqrt($b * $b + 16 * $strip_ratio * $core_area)) / (2 * $strip_ratio)}]
  set core_height [expr {ceil(max($least_height, $height) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
}

# Keep the core that was frozen with the RTL (specification, "Floorplan").
# A later RTL change moves the synthesized area a little, and a derived
# outline would then move every macro, pin and strap, so the derivation
# above is only reported.
set derived_width $core_width
set derived_height $core_height
set core_width 144.288
set core_height 102.330

# write the derivation
set report [open $report_dir/outline.rpt w]
puts $report "synthesized cell area        [format %9.1f $cell_area] um2"
puts $report "flops                        [format %9d $flop_count]"
puts $report "scan flop growth             [format %9.1f $scan_area] um2"
puts $report "repair and tree allowance    [format %9.1f [expr {($cell_area + $scan_area) * $repair_allowance}]] um2 ([expr {round($repair_allowance * 100)}]%)"
puts $report "taps (estimate)              [format %9.1f [expr {$tap_count * $tap_area}]] um2"
puts $report "planned cell area            [format %9.1f $planned_area] um2"
puts $report "target utilization           [format %9.2f $target_utilization]"
puts $report "macro footprints             [format %9.1f $macro_area] um2"
puts $report "strip ratio, tile, band       $strip_ratio, $top_tile um, $band um"
puts $report "derived core height          [format %9.3f $derived_height] um"
puts $report "derived core width           [format %9.3f $derived_width] um"
puts $report "frozen core height           [format %9.3f $core_height] um"
puts $report "frozen core width            [format %9.3f $core_width] um"
close $report
puts "outline [format %.3f $core_width] x [format %.3f $core_height] um (frozen), [format %.3f $derived_width] x [format %.3f $derived_height] um derived for [format %.0f $planned_area] um2 of cells"

# Create rows and tracks, with a margin that keeps the edge rails and
# their vias inside the die. Every x stays on a 0.432 um grid, common to
# the sites and the M5 tracks, so that place_macro snaps nothing.
set margin_x 1.296
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Place the macros in two facing pairs, mirrored ones first, with their pin
# edges toward the two lane columns and their tops on the north edge.
set lane_width [expr {($core_width - 4 * $macro_width) / 2}]
set macro_y [expr {$margin_y + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set columns [list \
  $margin_x MY \
  [expr {$margin_x + $macro_width + $lane_width}] R0 \
  [expr {$margin_x + 2 * $macro_width + $lane_width}] MY \
  [expr {$margin_x + $core_width - $macro_width}] R0]
foreach inst $macros {x orientation} $columns {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation
}

# cut rows around the macros, block their halos and add taps
add_halo_blockages $halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Put every pin on the south edge, facing the top's band.
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $out_dir/2_floorplan.odb
puts "floorplan of $level done"
