# Useful skew at flip-flops that input ports hold back, for the top's ECO
#
# The project's port budgets count from the clock arrival at a reference
# register near the mean of the tree (the sign-off command's Tcl library),
# so an input path into a flip-flop whose clock leaf comes earlier than the
# reference loses the difference, and the on-chip variation derates of the
# two clock paths on top of it, since the timer gives no pessimism back
# between them. With the band trunk the top's clock comes about 700 ps
# after its port at SS, and the L2 read response inputs, which reach the
# read side's response control through about ten cells, came out of global
# route 1.3 ps short (run top-r23).
#
# skew_input_endpoints_apply delays the clock of each flip-flop whose worst
# setup path at SS starts at an input port and has less than skew_goal of
# slack: buffers of skew_master go in series in front of its clock pin,
# next to it, as many as skew_step per buffer says the shortfall needs, up
# to skew_most. It keeps them only where every path that the flip-flop
# launches still has skew_margin of setup slack, and the input path gained;
# else it takes them out again. The hold repair that follows sees the new
# clock. The timer keeps stale clock tags after a buffer goes into the clock
# network (a crash in the next path search), so every change is followed by
# skew_retime, which the caller defines: it reads the constraints again and
# repeats what the stage set on top of them.

set skew_master BUFx2_ASAP7_75t_L
set skew_goal 10.0
set skew_step 8.0
set skew_most 4
set skew_margin 20.0

# worst setup slack at SS of the paths into a pin, or of those launched at
# a clock pin, ps
proc skew_worst {args} {
  set worst inf
  foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Return {flip-flop slack} for the flip-flops whose worst setup path at SS
# starts at an input port and has less than goal ps of slack.
proc skew_input_endpoints {goal} {
  set found {}
  foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 -slack_max $goal] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} continue
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} continue
    set inst [get_cells -of_objects $pin]
    if {[get_pins -quiet [get_full_name $inst]/CLK] eq ""} continue
    dict set found [get_full_name $inst] [get_property $end slack]
  }
  return $found
}

# Put a buffer between a flip-flop's clock pin and its net, next to the
# flip-flop, and return it.
proc skew_add {inst_name name master} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $pin connect $inner
  return $buffer
}

# Take a buffer out again: its loads go back to its input net.
proc skew_remove {buffer} {
  set outer [[$buffer findITerm A] getNet]
  set inner [[$buffer findITerm Y] getNet]
  foreach iterm [$inner getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $outer
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
}

proc skew_input_endpoints_apply {report} {
  global skew_master skew_goal skew_step skew_most skew_margin
  set out [open $report w]
  puts $out "Useful skew at input-limited flip-flops, setup at SS (ps); $skew_master, goal $skew_goal, launch margin $skew_margin"
  set candidates [skew_input_endpoints $skew_goal]
  if {![dict size $candidates]} {
    puts $out "no flip-flop below the goal on a path from an input port"
    close $out
    puts [exec cat $report]
    return 0
  }

  # Time every candidate before the first change, since the timer must not
  # search again until skew_retime. Then delay each candidate's clock by the
  # buffers that its shortfall needs.
  set before {}
  dict for {name slack} $candidates {
    dict set before $name [list $slack [skew_worst -from [get_pins $name/CLK]]]
  }
  set buffers {}
  set index 0
  dict for {name slack} $candidates {
    set count [expr {min($skew_most, max(1, int(ceil(($skew_goal - $slack) / $skew_step))))}]
    set chain {}
    for {set k 0} {$k < $count} {incr k} {
      lappend chain [skew_add $name clk_skew_$index $skew_master]
      incr index
    }
    dict set buffers $name $chain
  }
  skew_retime

  # keep them where the input path gained and the launched paths keep the margin
  set removed 0
  dict for {name chain} $buffers {
    lassign [dict get $before $name] in_before out_before
    set in_after [skew_worst -to [get_pins $name/D]]
    set out_after [skew_worst -from [get_pins $name/CLK]]
    set keep [expr {$in_after > $in_before && $out_after >= $skew_margin}]
    puts $out [format "%s: in %+.1f to %+.1f, launched %+.1f to %+.1f, %d buffers %s" $name $in_before $in_after \
      $out_before $out_after [llength $chain] [expr {$keep ? "kept" : "taken out"}]]
    if {!$keep} {
      foreach buffer [lreverse $chain] {
        skew_remove $buffer
      }
      dict unset buffers $name
      incr removed
    }
  }
  if {$removed} {
    skew_retime
  }
  set added 0
  dict for {name chain} $buffers {
    incr added [llength $chain]
  }
  puts $out "clock delay buffers kept: $added at [dict size $buffers] flip-flops"
  close $out
  puts [exec cat $report]
  return $added
}
