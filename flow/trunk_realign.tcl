# Realignment of the partitions' clock trunks on the routed clock
#
# The ECO brings the partitions' port flip-flops back to the band's mean
# on the extracted routing, since the placement estimate and its
# extraction offset leave them tens of picoseconds apart (run top-r11:
# group means 30.3 ps apart at SS). The timing must already hold the
# routed parasitics and the slow and the fast corner.
#
# A partition's offset at a corner is the mean clock arrival at its port
# flip-flops less the band's mean, each the middle of the early and the
# late arrival, as sign-off's mean arrival and scripts/clock_report.tcl
# take it. The top gives the arrival at the partition's clock pin and the
# slew there; the partition's slew table (flow/clock_slew.tcl) gives the
# arrival behind the pin for that slew, since a weak driver at the pin
# slows the partition's own tree.
#
# Each step tries every buffer of trunk_delay_masters in front of the
# register tree (which moves the band and every other top flip-flop) and
# in front of each partition that comes early on the mean of the corners,
# and every other master for each delay buffer already on a trunk or in
# front of the register tree, and keeps the one change that lowers the
# cost most: the largest offset at either corner, plus a quarter of the
# mean one. Regular-Vt buffers slow more from FF to SS than low-Vt ones,
# so the choice of threshold moves a partition's offset at SS against its
# offset at FF.

set trunk_delay_masters {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
  BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set realign_corners {SS FF}

# Return a partition slew table as a list of {slew arrival} pairs, in ps.
proc read_slew_table {corner} {
  global part_dir
  set file $part_dir/final/ssm_part_$corner.slew
  if {![file exists $file]} {
    stop_flow "no $file: write the partition's slew tables first (flow/clock_slew.tcl)"
  }
  set table {}
  foreach line [split [string trim [exec grep -v "^#" $file]] "\n"] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] \
      || ![string is double -strict [lindex $line 1]]} {
      stop_flow "unparsed line in $file: $line"
    }
    lappend table $line
  }
  if {[llength $table] < 2} {
    stop_flow "$file holds fewer than two slews"
  }
  return $table
}

# Interpolate a slew table linearly, and extend its last segment beyond it.
proc slew_table_value {table slew} {
  set last [expr {[llength $table] - 1}]
  for {set i 1} {$i < $last} {incr i} {
    if {$slew <= [lindex $table $i 0]} {
      break
    }
  }
  lassign [lindex $table [expr {$i - 1}]] s0 v0
  lassign [lindex $table $i] s1 v1
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Return the middle of the early and late rising clk arrival at a pin at
# each corner, as a dict of ps, or an empty dict where clk does not reach
# it (a band flip-flop on ring_clk). The constraints source sign-off's
# port-budget procedures, whose arrival per corner this takes.
proc corner_clock_arrivals {pin_name} {
  global realign_corners
  if {[info commands ::clock_arrival::at_vertex] eq ""} {
    stop_flow "the constraints did not load the mean-arrival procedures"
  }
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrivals [dict create]
  if {![dict exists $found clk]} {
    return $arrivals
  }
  foreach corner $realign_corners {
    if {![dict exists $found clk $corner]} {
      stop_flow "no clk arrival at $pin_name at $corner"
    }
    dict set arrivals $corner [expr {[dict get $found clk $corner] * 1e12}]
  }
  return $arrivals
}

# Return the late rising slew at a pin at a corner, in ps.
proc corner_slew {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
  if {![string is double -strict $slew]} {
    stop_flow "no slew at $pin_name at $corner: $slew"
  }
  return $slew
}

# Return the band's mean arrival at each corner and each partition's
# offset at each corner, as {band_means offsets}.
proc trunk_offsets {partitions band tables} {
  global realign_corners
  # Bring the timing up to date first: the arrival per corner reads the
  # paths at a pin as they stand.
  worst_slack -max
  set sums [dict create]
  foreach corner $realign_corners {
    dict set sums $corner 0.0
  }
  set count 0
  foreach name $band {
    set arrivals [corner_clock_arrivals $name/CLK]
    if {[dict size $arrivals] == 0} {
      continue
    }
    incr count
    dict for {corner time} $arrivals {
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  if {$count == 0} {
    stop_flow "no band flip-flop on clk"
  }
  set band_means [dict map {corner sum} $sums {expr {$sum / $count}}]
  set offsets [dict create]
  foreach inst $partitions {
    set name [$inst getName]
    set arrivals [corner_clock_arrivals $name/clk]
    if {[dict size $arrivals] == 0} {
      stop_flow "no clk arrival at $name/clk"
    }
    foreach corner $realign_corners {
      set slew [corner_slew $name/clk $corner]
      set inside [slew_table_value [dict get $tables $corner] $slew]
      dict set offsets $name $corner [expr {[dict get $arrivals $corner] + $inside - [dict get $band_means $corner]}]
    }
  }
  return [list $band_means $offsets]
}

# Return the largest offset and the cost of a set of offsets.
proc offset_cost {offsets} {
  set values {}
  dict for {name corners} $offsets {
    dict for {corner offset} $corners {
      lappend values [expr {abs($offset)}]
    }
  }
  set worst [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $worst [expr {$worst + 0.25 * $mean}]]
}

proc format_offsets {offsets} {
  set words {}
  dict for {name corners} $offsets {
    lappend words "$name [join [lmap {corner offset} $corners {format "%s %+.1f" $corner $offset}] " "]"
  }
  return [join $words ", "]
}

# With apply 0, only tell whether any partition is out of line at either
# corner; with apply 1, realign and return the count of buffers added.
proc realign_partition_trunks {partitions apply} {
  global trunk_tolerance report_dir trunk_delay_masters realign_corners
  set block [ord::get_db_block]
  set tables [dict create]
  foreach corner $realign_corners {
    dict set tables $corner [read_slew_table $corner]
  }
  set band [flow_band_registers $partitions]
  set added 0
  set trials 0
  set out [open $report_dir/clock_realign.rpt w]
  puts $out "Partition port flip-flops against the band's mean, middle of early and late arrival on the extracted routing (ps)"
  for {set round 0} {$round < 8} {incr round} {
    lassign [trunk_offsets $partitions $band $tables] band_means offsets
    lassign [offset_cost $offsets] worst cost
    puts $out [format "round %d: band mean %s; offsets %s; largest %.1f, cost %.1f" $round \
      [join [lmap {corner mean} $band_means {format "%s %.1f" $corner $mean}] " "] [format_offsets $offsets] $worst $cost]
    if {!$apply} {
      close $out
      puts [exec cat $report_dir/clock_realign.rpt]
      return [expr {$worst > $trunk_tolerance}]
    }
    if {$worst <= $trunk_tolerance} {
      break
    }

    # Try each change in place, and keep the one that lowers the cost most.
    set best ""
    set best_cost [expr {$cost - 1.0}]
    set late 0
    set early {}
    dict for {name corners} $offsets {
      set mean [expr {[tcl::mathop::+ {*}[dict values $corners]] / [llength $corners]}]
      if {$mean > 0} {
        set late 1
      } else {
        lappend early $name
      }
    }
    if {$late} {
      set root [[$block findBTerm clk] getNet]
      foreach master $trunk_delay_masters {
        set buffer [[[add_root_delay $root eco_trial_$trials $master] getFirstOutput] getInst]
        incr trials
        lassign [offset_cost [lindex [trunk_offsets $partitions $band $tables] 1]] trial_worst trial_cost
        remove_trunk_delay $buffer
        puts $out [format "  root delay %s: largest %.1f, cost %.1f" $master $trial_worst $trial_cost]
        if {$trial_cost < $best_cost} {
          set best [list root $master]
          set best_cost $trial_cost
        }
      }
    }
    foreach inst $partitions {
      set name [$inst getName]
      if {$name ni $early} {
        continue
      }
      foreach master $trunk_delay_masters {
        set buffer [add_trunk_delay $inst eco_trial_$trials $master]
        incr trials
        lassign [offset_cost [lindex [trunk_offsets $partitions $band $tables] 1]] trial_worst trial_cost
        remove_trunk_delay $buffer
        puts $out [format "  %s delay %s: largest %.1f, cost %.1f" $name $master $trial_worst $trial_cost]
        if {$trial_cost < $best_cost} {
          set best [list $inst $master]
          set best_cost $trial_cost
        }
      }
    }
    foreach buffer [$block getInsts] {
      if {![regexp {^clk_(trunk_u_part\d_delay|root_delay)_} [$buffer getName]]} {
        continue
      }
      set current [[$buffer getMaster] getName]
      foreach master $trunk_delay_masters {
        if {$master eq $current} {
          continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $master]
        incr trials
        lassign [offset_cost [lindex [trunk_offsets $partitions $band $tables] 1]] trial_worst trial_cost
        $buffer swapMaster [[ord::get_db] findMaster $current]
        puts $out [format "  %s as %s: largest %.1f, cost %.1f" [$buffer getName] $master $trial_worst $trial_cost]
        if {$trial_cost < $best_cost} {
          set best [list swap $buffer $master]
          set best_cost $trial_cost
        }
      }
    }
    if {$best eq ""} {
      puts $out "  no change lowers the cost by 1 ps"
      break
    }
    lassign $best where master
    if {$where eq "swap"} {
      lassign $best where buffer master
      puts $out "  [$buffer getName] from [[$buffer getMaster] getName] to $master"
      $buffer swapMaster [[ord::get_db] findMaster $master]
    } elseif {$where eq "root"} {
      add_root_delay [[$block findBTerm clk] getNet] eco_$added $master
      puts $out "  root delay buffer $master"
    } else {
      add_trunk_delay $where eco_$added $master
      puts $out "  [$where getName] delay buffer $master"
    }
    incr added
  }
  lassign [trunk_offsets $partitions $band $tables] band_means offsets
  lassign [offset_cost $offsets] worst cost
  puts $out [format "final: band mean %s; offsets %s; largest %.1f, cost %.1f" \
    [join [lmap {corner mean} $band_means {format "%s %.1f" $corner $mean}] " "] [format_offsets $offsets] $worst $cost]
  puts $out "changes made: $added, after $trials trials"
  close $out
  puts [exec cat $report_dir/clock_realign.rpt]
  return $added
}
