# Input hold against the clock reference of both levels, for the top's ECO
#
# The top's constraints count the port budgets from the top's register
# nearest the mean clock arrival of the top's registers. The timing of both
# levels together counts them from the register nearest the mean of all
# registers on clk, most of them inside the partitions, which comes earlier
# (flow/port_reference.tcl models the difference and lowers the minimum
# input delays by it). An input's hold path into a top flip-flop then has
# that much less slack across both levels than at the top's own sign-off.
#
# The resizer's hold repair puts its delay cells on the driver's side of a
# net. On the L2 inputs that is under the crowded port pins, or on the long
# wires of the read response valid and write request ready cones, which
# need their setup at SS. repair_input_hold instead puts delay cells of its
# own in series in front of each flip-flop input that misses hold at FF
# against the shifted budgets on a path from an input port, next to the
# flip-flop, where they delay only the paths into that pin. It starts each
# pin with the smallest of input_hold_masters and steps it up, or adds a
# cell in series, up to input_hold_most cells, while the pin misses
# input_hold_margin, and takes a step back wherever the worst setup slack
# at SS into the pin would fall below input_hold_setup_floor. Every pin
# that stays short is reported, and the stage goes on, so that the
# sign-off and the timing of both levels show it.
#
# Until the block is routed again, the timer keeps the extracted net's
# load but times no wire to the new cell's input (on the partition's final
# database, 3.8 ps at FF and 4.5 ps at SS that the register input had), so
# the stage judges hold a little short and setup a little long; the final
# stage's extraction and the sign-off time the routed result.
#
# The caller defines input_hold_retime, which reads the constraints again
# and applies the shift; the timer keeps no stale state across the changes
# here, but the shift must hold while the pins are judged.

# The ladder of delay cells, by their delay at FF. A low-Vt hold buffer
# gives about 1.8 ps at SS for each ps at FF and a regular-Vt one about
# 1.9 to 2.0 (the kit's Liberty tables); the two flavours between them
# make steps of 2 to 6 ps at FF.
set input_hold_masters {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
set input_hold_margin 1.0
set input_hold_setup_floor 10.0
set input_hold_most 3

# Return {pin slack} for the register inputs whose worst hold path at FF
# starts at an input port and has less than margin ps of slack; other
# endpoints of such paths go to the list in the variable named by others.
proc input_hold_endpoints {margin others_name} {
  upvar $others_name others
  set found {}
  set others {}
  foreach end [find_timing_paths -path_delay min -scenes FF -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} continue
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ni {D SI}
        || [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK] eq ""} {
      lappend others [list $name [get_property $end slack]]
      continue
    }
    dict set found $name [get_property $end slack]
  }
  return $found
}

# worst slack into a pin: hold at FF, setup at SS (ps)
proc input_hold_slack {pin_name side} {
  set scene [dict get {min FF max SS} $side]
  set worst inf
  foreach end [find_timing_paths -path_delay $side -scenes $scene -to [get_pins $pin_name] -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Put a delay cell between a register input and its net, at the register,
# and return it.
proc input_hold_add {pin_name name master} {
  set block [ord::get_db_block]
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $inner
  $iterm connect $inner
  return $cell
}

# Take the delay cell next to the register out again: the register input
# goes back to the cell's input net.
proc input_hold_remove {cell} {
  set outer [[$cell findITerm A] getNet]
  set inner [[$cell findITerm Y] getNet]
  foreach iterm [$inner getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $outer
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $inner
}

# The next step up from a pin's chain of cells, as {master count}, or {}
# at the top: a larger master for the last cell, else one more cell.
proc input_hold_step_up {chain} {
  global input_hold_masters input_hold_most
  set last [lsearch -exact $input_hold_masters [[[lindex $chain end] getMaster] getName]]
  if {$last < [llength $input_hold_masters] - 1} {
    return [list [lindex $input_hold_masters [expr {$last + 1}]] [llength $chain]]
  }
  if {[llength $chain] < $input_hold_most} {
    return [list [lindex $input_hold_masters 0] [expr {[llength $chain] + 1}]]
  }
  return {}
}

proc repair_input_hold {report} {
  global input_hold_masters input_hold_margin input_hold_setup_floor input_hold_most
  set out [open $report w]
  puts $out "Input hold at FF against the reference of both levels (ps): margin $input_hold_margin,\
setup floor at SS $input_hold_setup_floor, delay cells [join $input_hold_masters {, }], at most $input_hold_most a pin"
  set pins [input_hold_endpoints $input_hold_margin others]
  foreach other $others {
    puts $out [format "not a register input, left alone: %s %.1f" {*}$other]
  }
  puts $out "[dict size $pins] register inputs short"

  # Time every pin before the first change.
  set before {}
  dict for {name slack} $pins {
    dict set before $name [list $slack [input_hold_slack $name max]]
  }

  # chains: pin -> delay cells from the net to the pin, the last next to it
  set chains {}
  set index 0
  dict for {name slack} $pins {
    dict set chains $name [list [input_hold_add $name input_hold_$index [lindex $input_hold_masters 0]]]
    incr index
  }
  input_hold_retime

  # Step up each pin that is still short and whose setup allows; take a step
  # back where setup fell below the floor, and stop that pin there.
  set open [dict keys $chains]
  set round 0
  while {[llength $open]} {
    incr round
    set stepped {}
    foreach name $open {
      set chain [dict get $chains $name]
      set setup [input_hold_slack $name max]
      if {$setup < $input_hold_setup_floor} {
        dict set chains $name [input_hold_step_back $name $chain]
        continue
      }
      if {[input_hold_slack $name min] >= $input_hold_margin} continue
      set next [input_hold_step_up $chain]
      if {![llength $next]} continue
      lassign $next master count
      if {$count == [llength $chain]} {
        [lindex $chain end] swapMaster [[ord::get_db] findMaster $master]
      } else {
        set cell [input_hold_add_before [lindex $chain 0] input_hold_$index $master]
        incr index
        set chain [linsert $chain 0 $cell]
        dict set chains $name $chain
      }
      lappend stepped $name
    }
    input_hold_retime
    set open $stepped
  }

  # Judge the result and report every pin.
  set cells 0
  set short 0
  dict for {name chain} $chains {
    lassign [dict get $before $name] hold_before setup_before
    set hold [input_hold_slack $name min]
    set setup [input_hold_slack $name max]
    if {$setup < $input_hold_setup_floor} {
      foreach cell $chain { input_hold_remove $cell }
      set chain {}
      dict set chains $name {}
      input_hold_retime
      set hold [input_hold_slack $name min]
      set setup [input_hold_slack $name max]
    }
    incr cells [llength $chain]
    set masters [lmap cell $chain {[$cell getMaster] getName}]
    set state [expr {$hold >= $input_hold_margin ? "met" : "SHORT"}]
    if {$hold < $input_hold_margin} {
      incr short
    }
    puts $out [format "%s: hold %+.1f to %+.1f, setup %+.1f to %+.1f, %s: %s" $name $hold_before $hold \
      $setup_before $setup [expr {[llength $masters] ? [join $masters {, }] : "no cell"}] $state]
  }
  puts $out "delay cells added: $cells at [dict size $chains] register inputs; $short inputs short of the margin"
  close $out
  puts [exec cat $report]
  return $cells
}

# Put a delay cell in front of the first cell of a chain and return it.
proc input_hold_add_before {first name master} {
  set block [ord::get_db_block]
  set iterm [$first findITerm A]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$first getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $inner
  $iterm connect $inner
  return $cell
}

# One step back for a pin whose setup fell below the floor: the smaller
# master for the last cell, or one cell fewer. Return the chain.
proc input_hold_step_back {name chain} {
  global input_hold_masters
  set last [lsearch -exact $input_hold_masters [[[lindex $chain end] getMaster] getName]]
  if {$last > 0} {
    [lindex $chain end] swapMaster [[ord::get_db] findMaster [lindex $input_hold_masters [expr {$last - 1}]]]
  } elseif {[llength $chain] > 1} {
    input_hold_remove [lindex $chain 0]
    set chain [lrange $chain 1 end]
  }
  return $chain
}
