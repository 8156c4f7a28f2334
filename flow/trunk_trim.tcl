# Threshold trim of the clock trunks' delay buffers on the routed top
#
# The ECO's realignment (flow/trunk_realign.tcl) sets the partitions'
# trunks on the wires before its reroute, which moves them by a few
# picoseconds.
#
# This step, which flow/vt_swap.tcl runs on the final stage's extraction,
# tries each delay buffer on a partition's trunk or in front of the
# register tree as its twin of the other threshold (regular- or low-Vt,
# the same footprint and pins, so the routing stands) and keeps the swap
# that lowers the modelled skew most, the larger of SS and FF, by at least
# trim_gain ps, until none does. The modelled skew at a corner is, over
# the partitions, the larger of the band's latest flip-flop less the
# partition's earliest port flip-flop and the partition's latest port
# flip-flop less the band's earliest. A partition's port flip-flops'
# mean comes from the realignment's offset (the pin's arrival and slew and
# the partition's slew table); their spread about that mean from the
# partition's routed view (.clock: least and greatest late arrival).
# Returns the swaps as replace_cell commands.

source flow/clock_insertion.tcl
source flow/trunk_realign.tcl
set trim_gain 0.5

# Return {least greatest} of the partition's port flip-flops about their
# mean at a corner, in ps, from its routed view's .clock file.
proc port_spread {corner} {
  global part_dir
  set file $part_dir/final/ssm_part_$corner.clock
  if {![file exists $file]} {
    stop_flow "no $file: write the partition's routed views first"
  }
  set view [dict create]
  foreach line [split [string trim [exec grep -v "^#" $file]] "\n"] {
    dict set view {*}$line
  }
  foreach key {mean least greatest} {
    if {![dict exists $view $key]} {
      stop_flow "no $key in $file"
    }
  }
  return [list [expr {[dict get $view least] - [dict get $view mean]}] \
    [expr {[dict get $view greatest] - [dict get $view mean]}]]
}

# Return the band's least and greatest arrival at each corner.
proc band_extremes {band} {
  global realign_corners
  set extremes [dict create]
  foreach name $band {
    dict for {corner time} [corner_clock_arrivals $name/CLK] {
      if {![dict exists $extremes $corner]} {
        dict set extremes $corner [list $time $time]
      } else {
        lassign [dict get $extremes $corner] least greatest
        dict set extremes $corner [list [expr {min($least, $time)}] [expr {max($greatest, $time)}]]
      }
    }
  }
  return $extremes
}

# Return the modelled skew at each corner, as a dict.
proc modelled_skew {partitions band tables spreads} {
  global realign_corners
  lassign [trunk_offsets $partitions $band $tables] band_means offsets
  set extremes [band_extremes $band]
  set skews [dict create]
  foreach corner $realign_corners {
    lassign [dict get $extremes $corner] band_least band_greatest
    lassign [dict get $spreads $corner] port_least port_greatest
    set skew 0.0
    dict for {name corners} $offsets {
      set mean [expr {[dict get $band_means $corner] + [dict get $corners $corner]}]
      set skew [expr {max($skew, $band_greatest - ($mean + $port_least), ($mean + $port_greatest) - $band_least)}]
    }
    dict set skews $corner $skew
  }
  return $skews
}

proc format_skews {skews} {
  return [join [lmap {corner skew} $skews {format "%s %.1f" $corner $skew}] ", "]
}

proc trim_trunk_thresholds {partitions} {
  global report_dir realign_corners trim_gain
  set block [ord::get_db_block]
  set tables [dict create]
  set spreads [dict create]
  foreach corner $realign_corners {
    dict set tables $corner [read_slew_table $corner]
    dict set spreads $corner [port_spread $corner]
  }
  set band [flow_band_registers $partitions]
  set commands {}
  set out [open $report_dir/trunk_trim.rpt w]
  puts $out "Modelled clock skew across the partition pins, before and after each threshold swap of a trunk delay buffer (ps)"
  for {set round 0} {$round < 4} {incr round} {
    set skews [modelled_skew $partitions $band $tables $spreads]
    set worst [tcl::mathfunc::max {*}[dict values $skews]]
    puts $out "round $round: [format_skews $skews]"
    set best ""
    set best_worst [expr {$worst - $trim_gain}]
    foreach buffer [$block getInsts] {
      if {![regexp {^clk_(trunk_u_part\d_delay|root_delay)_} [$buffer getName]]} {
        continue
      }
      set current [[$buffer getMaster] getName]
      if {![regexp {^(\w+)_ASAP7_75t_([RL])$} $current -> base vt]} {
        continue
      }
      set twin ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "R"}]
      $buffer swapMaster [[ord::get_db] findMaster $twin]
      set trial [modelled_skew $partitions $band $tables $spreads]
      $buffer swapMaster [[ord::get_db] findMaster $current]
      set trial_worst [tcl::mathfunc::max {*}[dict values $trial]]
      puts $out "  [$buffer getName] as $twin: [format_skews $trial]"
      if {$trial_worst < $best_worst} {
        set best [list $buffer $twin]
        set best_worst $trial_worst
      }
    }
    if {$best eq ""} {
      puts $out "  no swap lowers the modelled skew by $trim_gain ps"
      break
    }
    lassign $best buffer twin
    puts $out "  swap [$buffer getName] from [[$buffer getMaster] getName] to $twin"
    $buffer swapMaster [[ord::get_db] findMaster $twin]
    lappend commands "replace_cell [list [$buffer getName]] $twin"
  }
  puts $out "final: [format_skews [modelled_skew $partitions $band $tables $spreads]]; [llength $commands] swaps"
  close $out
  puts [exec cat $report_dir/trunk_trim.rpt]
  return $commands
}
