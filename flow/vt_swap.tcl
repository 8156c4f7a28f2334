# Cells to swap from regular to low Vt before the final database
#
# The ECO stage routes the block again after its repairs, and the new
# wires can leave a net a fraction of a picosecond over the slew limit
# (run top-r10: place8987/Y 320.19 ps against 320 at SS, found by the
# final report and by sign-off), and can move setup by a few picoseconds
# (run top-r14: the ECO's repair gave +5.1 ps at SS, its reroute -2.4 ps on
# the final extraction). A low-Vt cell has the same footprint and pins as
# its regular-Vt twin, so swapping it needs no new routing.
#
# This session extracts the start database as the final stage does, at
# the top trims the thresholds of the clock trunks' delay buffers against
# the cross-level skew (flow/trunk_trim.tcl) and times the input ports'
# hold from the clock reference of both levels (flow/port_reference.tcl),
# finds
# each pin whose slew is within slew_margin of its limit at SS and swaps
# the regular-Vt drivers of those nets, then repairs setup at SS with
# low-Vt swaps only, and writes the swaps as replace_cell commands to
# reports/vt_swap.tcl, which flow/finish.tcl sources ahead of writing the
# final database. The database itself is not written here, because
# extraction drops the router's patches from the session's copy.

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
set start [expr {[info exists ::env(FLOW_START)] ? $::env(FLOW_START) : "8_route"}]
set slew_margin 0.02
set setup_margin 10
read_db $out_dir/$start.odb
read_corner_libs $level {SS FF}
set_level_layers $level
set_dont_use $dont_use_cells

set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/vt_swap.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/vt_swap.spef
}
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/vt_swap.spef
}
# the ECO's hold margin on the top's paths into the partitions
if {$level eq "ssm_top"} {
  set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == ssm_part"] -filter "name == clk"]
  set_clock_uncertainty -hold 20 $partition_clocks
}
report_corner_slack "start"

# At the top, trim the thresholds of the clock trunks' delay buffers
# against the cross-level skew (flow/trunk_trim.tcl), and keep no trim
# that takes setup or hold below zero and below where it was.
set trunk_swaps {}
if {$level eq "ssm_top"} {
  source flow/trunk_trim.tcl
  set block [ord::get_db_block]
  set partition_insts [lmap cell [get_cells -filter "ref_name == ssm_part"] {$block findInst [get_full_name $cell]}]
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk_u_part\d_delay|root_delay)_} [$inst getName]]} {
      dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
  }
  set trunk_swaps [trim_trunk_thresholds $partition_insts]
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)} {
    dict for {name master} $masters_before {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "trunk trim undone: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before $hold_after]
    set trunk_swaps {}
  }
  report_corner_slack "after [llength $trunk_swaps] trunk threshold swaps"

  # Judge the setup swaps below against the input hold that the ECO holds,
  # from the clock reference of both levels (flow/port_reference.tcl).
  source flow/port_reference.tcl
  file delete -force $report_dir/port_reference_final.rpt
  apply_port_reference $partition_insts $report_dir/port_reference_final.rpt
  report_corner_slack "input hold from both levels' reference"
}

# Every pin within the margin of its limit, from the violator report with
# the limit tightened by the margin. The limit is the cells' Liberty
# default, 320 ps; stop if a violator shows another.
set slew_limit 320.0
sta::redirect_string_begin
report_check_types -max_slew -violators
set full_report [sta::redirect_string_end]
foreach line [split $full_report "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name limit]} {
    if {abs($limit - $slew_limit) > 0.01} {
      stop_flow "slew limit of $pin_name is $limit ps, not $slew_limit"
    }
  }
}
set_max_transition [expr {$slew_limit * (1 - $slew_margin)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]

set commands $trunk_swaps
set unswapped 0
set seen {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name limit slew slack]} {
    continue
  }
  # Only the cells' pins carry the 320 ps limit: the partitions' and the
  # memories' views give their pins none or another.
  set pin [get_pins $pin_name]
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [get_property $inst ref_name]
    if {![regexp {^(\w+)_ASAP7_75t_R$} $master -> base]} {
      puts "no faster twin for $name ($master), slew [format %.1f $slew] ps at $pin_name"
      incr unswapped
      continue
    }
    puts "swap $name from $master to ${base}_ASAP7_75t_L, slew [format %.1f $slew] ps at $pin_name"
    lappend commands "replace_cell [list $name] ${base}_ASAP7_75t_L"
  }
}
puts "[expr {[llength $commands] - [llength $trunk_swaps]}] drivers to swap for slew, $unswapped without a faster twin"
foreach command $commands {
  eval $command
}
set slew_swaps [expr {[llength $commands] - [llength $trunk_swaps]}]

# Repair setup at SS by swaps to the low-Vt twin only. The resizer may also
# upsize, which changes the footprint: every change other than such a swap
# is undone. It marks the nets of each changed cell for the global router,
# which crashes (signal 11 in addDirtyNet) unless its incremental mode is
# open; nothing is routed, since this session writes no database.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_size_down -skip_buffer_removal -skip_last_gasp -repair_tns 100
if {[llength [$block getInsts]] != [dict size $masters]} {
  stop_flow "the setup repair changed the number of instances"
}
set setup_swaps {}
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[regexp {^(\w+)_ASAP7_75t_R$} $before -> base] && $after eq "${base}_ASAP7_75t_L"} {
    lappend setup_swaps $inst $before
  } else {
    $inst swapMaster [[ord::get_db] findMaster $before]
    incr undone
    puts "undo $name: back from $after to $before"
  }
}
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup repair: %d low-Vt swaps, %d other changes undone, hold %.1f ps before and %.1f ps after" \
  [expr {[llength $setup_swaps] / 2}] $undone $hold_before $hold_after]
# Keep no setup swap that takes hold below zero or below where it was.
if {$hold_after < 0 && $hold_after < $hold_before} {
  foreach {inst before} $setup_swaps {
    $inst swapMaster [[ord::get_db] findMaster $before]
  }
  puts "setup swaps undone: they took hold from [format %.1f $hold_before] to [format %.1f $hold_after] ps"
  set setup_swaps {}
}
foreach {inst before} $setup_swaps {
  set name [$inst getName]
  puts "swap $name from $before to [[$inst getMaster] getName] for setup"
  lappend commands "replace_cell [list $name] [[$inst getMaster] getName]"
}
report_corner_slack "after [llength $commands] swaps in all"

set file [open $report_dir/vt_swap.tcl w]
puts $file "# written by flow/vt_swap.tcl from $start.odb: [llength $trunk_swaps] trunk threshold swaps, $slew_swaps drivers within [expr {$slew_margin * 100}]% of the slew limit at SS, then low-Vt swaps for setup at SS with a $setup_margin ps margin"
foreach command $commands {
  puts $file $command
}
close $file
puts "[llength $commands] cells to swap"
