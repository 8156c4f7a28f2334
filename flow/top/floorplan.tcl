# Top floorplan

source flow/settings.tcl
set level ssm_top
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

# Sort instances by master: partitions, top macros and cells.
set partitions {}
set memories {}
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ssm_part"} {
    lappend partitions $inst
    continue
  }
  if {[$master isBlock]} {
    lappend memories $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
if {[llength $partitions] != 4 || [llength $memories] != 5} {
  stop_flow "expected four partitions and five top macros, found [llength $partitions] and [llength $memories]"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc by_master {instances name} {
  set found {}
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The top tile holds three macro columns above the band, each with its
# pins toward the logic: the history pair on the west edge, the x/z and
# B/C buffers in the middle of the logic, and the parameter macro on the
# east edge. The band runs on under all three, so that the buses reach
# both halves of the strip.
set history [by_master $memories fakeram7_64x256]
set west_column [list [lindex $history 0] MY [lindex $history 1] MY]
set middle_column {}
foreach name {fakeram7_256x32 fakeregfile_64x64} {
  foreach inst [by_master $memories $name] {
    lappend middle_column $inst R0
  }
}
set east_column {}
foreach inst [by_master $memories fakeram_256x128] {
  lappend east_column $inst R0
}
set columns [list $west_column $middle_column $east_column]

# Fix the height from the partitions and the south band. Every macro
# column must fit above the band. The band is a little over the plan's
# 30 um, because in run top-r1 its 32.4 um overflowed on 4,552 horizontal
# gcell edges outside the tile.
set halo 2.0
set part_width [width_of [lindex $partitions 0]]
set part_height [height_of [lindex $partitions 0]]
set band_height 34.0
set core_height [expr {ceil(($part_height + $band_height) / $row_height) * $row_height}]
set band_height [expr {$core_height - $part_height}]
set macro_area 0.0
set macro_columns 0.0
foreach column $columns {
  set height $halo
  set widest 0.0
  foreach {inst orientation} $column {
    set height [expr {$height + [height_of $inst] + $halo}]
    set widest [expr {max($widest, [width_of $inst])}]
  }
  if {$height > $part_height} {
    stop_flow "a macro column of [format %.1f $height] um does not fit above the band"
  }
  set macro_area [expr {$macro_area + ($widest + 2 * $halo) * $height}]
  set macro_columns [expr {$macro_columns + $widest + 2 * $halo}]
}

# Size the tile so that the top's logic fills 60% of its free area, with
# the same allowance for repair and the tree as the partition. Run top-r1
# sized the tile for the band to take most of the logic at half density.
# The logic then packed into the tile's 21 um between the macros and the
# band beside it, and global routing overflowed on 66,477 gcell edges.
set repair_allowance 0.15
set tile_density 0.60
set channel 5.184
set planned_area [expr {($cell_area + $scan_area) * (1 + $repair_allowance)}]
set tile_area [expr {$planned_area / $tile_density + $macro_area}]
set tile_width [expr {ceil($tile_area / $core_height / 0.432) * 0.432}]
set core_width [expr {4 * $part_width + 2 * $channel + $tile_width}]

# write the derivation
set report [open $report_dir/outline.rpt w]
puts $report "synthesized cell area        [format %9.1f $cell_area] um2"
puts $report "scan flop growth             [format %9.1f $scan_area] um2"
puts $report "planned cell area            [format %9.1f $planned_area] um2 ([expr {round($repair_allowance * 100)}]% for repair and tree)"
puts $report "macro columns with halos     [format %9.1f $macro_area] um2"
puts $report "top tile density             [format %9.2f $tile_density]"
puts $report "partition                    [format %9.3f $part_width] x [format %.3f $part_height] um"
puts $report "south band height            [format %9.3f $band_height] um"
puts $report "top tile width               [format %9.3f $tile_width] um ([format %.1f $macro_columns] um of macro columns)"
puts $report "channel width                [format %9.3f $channel] um"
puts $report "core                         [format %9.3f $core_width] x [format %.3f $core_height] um"
puts $report "aspect ratio                 [format %9.2f [expr {$core_width / $core_height}]]"
close $report
puts "outline [format %.3f $core_width] x [format %.3f $core_height] um"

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

# Place the partitions in a row along the north edge, with the top tile
# between the second and the third.
set tile_x [expr {$margin_x + 2 * $part_width + $channel}]
set part_y [expr {$margin_y + $core_height - $part_height}]
set part_x [list \
  $margin_x \
  [expr {$margin_x + $part_width + $channel}] \
  [expr {$tile_x + $tile_width}] \
  [expr {$tile_x + $tile_width + $part_width + $channel}]]
foreach inst $partitions x $part_x {
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0
}

# Stack each macro column down from the north edge. The middle column
# stands halfway across the logic between the other two.
proc place_column {column x north} {
  set y [expr {$north - $::halo}]
  foreach {inst orientation} $column {
    set y [expr {$y - [height_of $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y - $::halo}]
  }
}
proc column_width {column} {
  set widest 0.0
  foreach {inst orientation} $column {
    set widest [expr {max($widest, [width_of $inst])}]
  }
  return $widest
}
set north [expr {$margin_y + $core_height}]
set west_width [column_width $west_column]
set middle_width [column_width $middle_column]
set east_width [column_width $east_column]
set logic_width [expr {$tile_width - $macro_columns}]
set middle_x [expr {round(($tile_x + $west_width + 2 * $halo + $logic_width / 2 + $halo) / 0.432) * 0.432}]
place_column $west_column [expr {$tile_x + $halo}] $north
place_column $middle_column $middle_x $north
place_column $east_column [expr {$tile_x + $tile_width - $halo - $east_width}] $north

# cut rows around the macros, block their halos and add taps
add_halo_blockages $halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Put the token ports north over the top tile and the L2 ports south under
# it, the clock and reset south, and the ring and test ports on the short
# edges at the height of the band.
set tile_range "[expr {$tile_x}]-[expr {$tile_x + $tile_width}]"
set band_range "0-[expr {$margin_y + $band_height}]"
set_io_pin_constraint -region top:$tile_range -pin_names [get_ports tok_*]
set_io_pin_constraint -region bottom:$tile_range -pin_names [get_ports {l2_* rst_n}]

# Put both scan ports of partitions 0 and 1 on the west edge and those of
# partitions 2 and 3 on the east edge. With every scan output on the east
# edge, the chain out of partition 0 crossed 700 um and missed the 100 ps
# output budget of func mode by 13.8 ps (run top-r8).
set west_scan {}
set east_scan {}
for {set port 0} {$port < 32} {incr port} {
  if {$port < 16} {
    lappend west_scan "scan_in\[$port\]" "scan_out\[$port\]"
  } else {
    lappend east_scan "scan_in\[$port\]" "scan_out\[$port\]"
  }
}
for {set port 32} {$port < 40} {incr port} {
  lappend west_scan "scan_in\[$port\]"
  lappend east_scan "scan_out\[$port\]"
}
set_io_pin_constraint -region left:$band_range -pin_names [concat [get_ports {ring_clk ring_rst_n ring_in_* test_mode scan_en mbist_mode}] [get_ports $west_scan]]
set_io_pin_constraint -region right:$band_range -pin_names [concat [get_ports {ring_out_*}] [get_ports $east_scan]]

# Keep other pins 1 um clear of the clock pin. The tree gives the clock's
# root wire double spacing, which met an L2 pin one M5 track away.
set clock_x [expr {round(($tile_x + $tile_width / 2) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location "$clock_x 0" -pin_size {0.024 0.084} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude bottom:[expr {$clock_x - 1}]-[expr {$clock_x + 1}]

write_db $out_dir/2_floorplan.odb
puts "floorplan of $level done"
