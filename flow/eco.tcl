# Timing and electrical ECO on the routed database

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
read_db $out_dir/8_route.odb
read_corner_libs $level {SS FF}
set_level_layers $level
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extract the routed wires as the final stage does, so that the repairs
# start from the layout's own parasitics.
set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/8_eco_start.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_eco_start.spef
}
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_eco_start.spef
}
report_corner_slack "routed"

# Judge and repair the top's paths into the partitions with 10 ps more hold
# uncertainty, as the global route stage does. The top sees a partition
# through its Liberty view, which put run top-r9's scan_in[5] path into
# partition 0 at 5 ps or more of hold slack, while the flat timing across
# both levels found -0.1 ps at FF.
if {$level eq "ssm_top"} {
  set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == ssm_part"] -filter "name == clk"]
  puts "[llength $partition_clocks] partition clock pins get 20 ps of hold uncertainty"
  set_clock_uncertainty -hold 20 $partition_clocks
  report_corner_slack "routed, partition hold margin"

  # Read the constraints again and repeat what the stage sets on top of
  # them, after a change to the clock network (flow/useful_skew.tcl).
  proc skew_retime {} {
    global level partition_clocks
    read_constraints constraints/$level/func.sdc
    free_scan_enable
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -hold 20 $partition_clocks
  }
}

# Find whether the partitions' port flip-flops have drifted from the band
# on the routed clock.
set realign 0
if {$level eq "ssm_top"} {
  source flow/clock_trunks.tcl
  source flow/trunk_realign.tcl
  set partition_insts [lmap cell [get_cells -filter "ref_name == ssm_part"] {$block findInst [get_full_name $cell]}]
  set realign [realign_partition_trunks $partition_insts 0]
}

# Count the top's register inputs that miss hold at FF on a path from an
# input port when the input budgets count from the clock reference of both
# levels, as the timing of both levels together counts them
# (flow/port_reference.tcl, flow/input_hold.tcl).
set input_short 0
if {$level eq "ssm_top"} {
  source flow/port_reference.tcl
  source flow/input_hold.tcl
  file delete -force $report_dir/port_reference.rpt
  apply_port_reference $partition_insts $report_dir/port_reference.rpt
  set input_short [dict size [input_hold_endpoints $input_hold_margin others]]
  puts "$input_short register inputs miss hold at FF by the reference of both levels"
  skew_retime
}

# Find the clock leaves whose extracted slew at a register's clock pin is
# over clock_slew_goal at SS. Sign-off holds register clock pins to 60 ps
# at TT, which the flow does not load; the slow corner reads about 1.22
# times the typical one (run top-r14: 77.8 ps at SS for 63.6 ps at TT at
# the worst pin, 57.5 for 47.0 at the next leaf), so the goal of 68 ps at
# SS stands for about 56 ps at TT. The tree builder made ring_clk's leaves
# of 29 and 30 flip-flops spread over up to 78 um, where its cluster limit
# of 20 um did not hold. A split puts a buffer stage in front of the
# leaf's flip-flops and so delays them against the rest of the tree: with
# a goal of 62 ps, run part-r12 split two leaves of the partition's port
# flip-flops at 62.5 and 66.6 ps and its port skew rose to 60.0 ps against
# 53.3 ps, where run part-r11, unsplit, had passed sign-off's clock checks
# at 46.3 ps.
source flow/clock_insertion.tcl
set clock_slew_goal 68.0
set leaf_span 25.0
set wide_leaves [dict create]
foreach inst [$block getInsts] {
  if {![flow_is_register $inst]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
  if {$slew > $clock_slew_goal} {
    dict set wide_leaves [[$iterm getNet] getName] 1
    puts [format "clock slew %.1f ps at %s/CLK on %s" $slew [$inst getName] [[$iterm getNet] getName]]
  }
}
puts "[dict size $wide_leaves] clock leaves over the slew goal of $clock_slew_goal ps at SS"

# Split a leaf's register clock pins into groups no wider than leaf_span um
# in either direction, by halving along the wider side.
proc split_leaf_groups {iterms span} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {max($dx, $dy) <= $span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $index]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
  return [concat [split_leaf_groups $low $span] [split_leaf_groups $high $span]]
}

# Give each group of a wide leaf a buffer of its own at its centre, all fed
# from the leaf, so that the leaf's flip-flops stay level with each other.
proc split_wide_leaves {names span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach name $names {
    set net [$block findNet $name]
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [flow_is_register [$iterm getInst]]} {
        lappend iterms $iterm
      }
    }
    foreach group [split_leaf_groups $iterms $span] {
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      set count [llength $group]
      set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
      set cell [expr {$count > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/CLK}]
      insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins -location $location \
        -buffer_name clkbuf_split_$added -net_name clknet_split_$added
      [[[[lindex $group 0] getInst] findITerm CLK] getNet] setSigType CLOCK
      puts [format "%s: %d flip-flops get %s at (%.1f, %.1f)" $name $count $cell {*}$location]
      incr added
    }
  }
  return $added
}

# Hold extracted slews 5% under the cells' limit of 320 ps, so that the
# reroute after the repairs has room. With the limit itself as the goal,
# run top-r10's reroute left a net at 320.2 ps.
set slew_limit 320.0
set slew_margin 0.05
set_max_transition [expr {$slew_limit * (1 - $slew_margin)}] [current_design]
puts "extracted slew goal [format %.0f [expr {$slew_limit * (1 - $slew_margin)}]] ps"

# Leave the layout as it is when nothing needs repair.
source flow/port_buffers.tcl
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set ports [llength [direct_ports]]
puts "to repair: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews slew and $caps capacitance violations, $ports unbuffered ports, $input_short input hold pins"
# Copy the routed database as it is, because extraction has dropped the
# router's patches from this session's copy (run part-r7: 8,012 M2 area
# markers at sign-off).
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $ports == 0 && !$realign && [dict size $wide_leaves] == 0
    && $input_short == 0} {
  file copy -force $out_dir/8_route.odb $out_dir/8_eco_placed.odb
  puts "nothing to repair, ECO of $level done"
  exit
}

# Note every cell's place and master, to report what the repairs changed.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# Upsize the drivers of pins whose extracted slew is over the limit.
# repair_design below judges the guides' estimate, which put a BUFx2 with
# 39 fF of wire under the limit that the extracted net broke by 65 ps.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    if {[lsearch -exact $slow_drivers $inst] < 0} {
      lappend slow_drivers $inst
    }
  }
}
foreach inst $slow_drivers {
  set master [get_property $inst ref_name]
  if {![regexp {^(\w+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> family drive fast vt]} {
    puts "no larger drive for [get_full_name $inst] ($master)"
    continue
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_$vt\$" [get_name $cell] -> size] && $size >= 2 * $drive
        && ($best eq "" || $size < $best_drive)} {
      set best [get_name $cell]
      set best_drive $size
    }
  }
  if {$best eq ""} {
    puts "no larger drive for [get_full_name $inst] ($master)"
    continue
  }
  puts "upsized [get_full_name $inst] from $master to $best for its extracted slew"
  replace_cell $inst $best
}

global_route -start_incremental
buffer_direct_ports eco

# Split the wide clock leaves and realign the trunks ahead of the timing
# repairs that depend on the clock.
if {[dict size $wide_leaves]} {
  puts "[split_wide_leaves [dict keys $wide_leaves] $leaf_span] clock buffers split the wide leaves"
}
if {$realign} {
  realign_partition_trunks $partition_insts 1
  report_corner_slack "trunks realigned"
}

# Repair slew and capacitance, which buffers the scan enable, then setup at
# the slow corner and hold at both.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100

# Delay the clock of the top's flip-flops that input ports hold back
# (flow/useful_skew.tcl), ahead of the hold repair.
if {$level eq "ssm_top"} {
  source flow/useful_skew.tcl
  skew_input_endpoints_apply $report_dir/useful_skew.rpt
  report_corner_slack "useful skew"
}
set hold_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
if {[llength $hold_cells] == 0} {
  stop_flow "no hold buffer in the libraries"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 6 -setup_margin 5 -repair_tns 100

# Then hold the input ports' paths into the top's registers to the clock
# reference of both levels, with delay cells at the register inputs
# (flow/input_hold.tcl), and time the result by the top's own constraints.
if {$level eq "ssm_top"} {
  apply_port_reference $partition_insts $report_dir/port_reference.rpt
  proc input_hold_retime {} {
    skew_retime
    shift_input_hold_budgets
  }
  repair_input_hold $report_dir/input_hold.rpt
  skew_retime
  report_corner_slack "input hold"
}

# Legalize only the new and resized cells. Every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
puts "repairs added, moved or resized $changed cells"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Take up every signal wire: flow/eco_route.tcl routes the block again on
# the new guides. The detailed router does not route a few changed nets
# beside the old wires: it took the old wires as obstacles and met 271,502
# violations a third of the way through its first pass.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_design_area
write_db $out_dir/8_eco_placed.odb
puts "ECO repairs of $level done"
