# Scan chain stitching

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
read_db $out_dir/5_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 8
set first_port [expr {$level eq "ssm_top" ? 32 : 0}]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  stop_flow "no scan_en net"
}

# Return the clock port behind a clock net, through buffers and clock gates,
# or an empty string.
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set upstream [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set upstream [[$inst findITerm A] getNet]
    } else {
      continue
    }
    if {$upstream ne "NULL"} {
      set port [clock_port $upstream]
    }
  }
  set clock_of($net) $port
  return $port
}

# Return the output pin that drives a net, or NULL.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Match the first stage of a two-flop synchronizer.
proc is_sync_first_stage {name} {
  return [regexp {sync\.stage0($|[$\[\\])} $name]
}

# Drop the escapes from an instance name.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# sort the scan flops by clock
set flop_total 0
set domains {}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend unchained "[plain_name [$inst getName]] ($master): no rising-edge scan twin"
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr flop_total
  if {[[$inst findITerm SE] getNet] ne $enable} {
    stop_flow "scan enable of [plain_name [$inst getName]] is not on scan_en"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$clock eq ""} {
    lappend unchained "[plain_name [$inst getName]] ($master): clock not traced to a port"
    continue
  }
  set box [$inst getBBox]
  set point [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domains $clock $point
}
foreach clock [dict keys $domains] {
  puts "clock $clock: [llength [dict get $domains $clock]] scan flops"
}

# Give each clock one chain, and each further chain to the clock whose
# chains are longest.
set clocks [lsort -command {apply {{a b} {
  global domains
  expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]]
if {[llength $clocks] > $chain_count} {
  stop_flow "[llength $clocks] clocks for $chain_count chains"
}
# The top's ring_clk flops are too few for a chain of their own, so they
# end the last clk chain behind a lockup latch, and clk takes all eight.
set shared_clock ""
if {$level eq "ssm_top" && [dict exists $domains ring_clk] && [dict exists $domains clk]} {
  set shared_clock ring_clk
  set clocks [lsearch -all -inline -not -exact $clocks ring_clk]
}
foreach clock $clocks {
  dict set chains_of $clock 1
}
for {set spare [expr {$chain_count - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set worst 0
  foreach clock $clocks {
    set length [expr {double([llength [dict get $domains $clock]]) / [dict get $chains_of $clock]}]
    if {$length > $worst} {
      set worst $length
      set longest $clock
    }
  }
  dict incr chains_of $longest
}

# Return the sizes of a number of nearly equal groups, the larger first.
proc even_sizes {total groups} {
  set size [expr {$total / $groups}]
  set extra [expr {$total % $groups}]
  set sizes {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend sizes [expr {$size + ($group < $extra ? 1 : 0)}]
  }
  return $sizes
}

# Split points into groups of the given sizes, in order of one coordinate
# (1 for x, 2 for y).
proc split_sizes {points sizes index} {
  set sorted [lsort -integer -index $index $points]
  set result {}
  set start 0
  foreach size $sizes {
    set end [expr {$start + $size}]
    lappend result [lrange $sorted $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Split points into a number of groups of nearly equal size.
proc split_even {points groups index} {
  return [split_sizes $points [even_sizes [llength $points] $groups] $index]
}

# Order points in bands of the given width that advance along one axis,
# running each band in the opposite direction to the one before.
proc serpentine {points axis ascending width} {
  set along [expr {$axis eq "x" ? 1 : 2}]
  set across [expr {$axis eq "x" ? 2 : 1}]
  set bands {}
  foreach point $points {
    dict lappend bands [expr {[lindex $point $along] / $width}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set members [lsort -integer -index $across [dict get $bands $key]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set forward [expr {!$forward}]
  }
  return $order
}

# Sum the Manhattan distances along an order of points.
proc wire_length {order} {
  set total 0
  set last {}
  foreach point $order {
    if {$last ne {}} {
      incr total [expr {abs([lindex $point 1] - [lindex $last 1]) + abs([lindex $point 2] - [lindex $last 2])}]
    }
    set last $point
  }
  return $total
}

# Return the pin location of a scan port.
proc port_point {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list $name [$box xMin] [$box yMin]]
}

# Return the Manhattan distance between two points.
proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Order a strip of flops. A straight strip is a horizontal band that the
# chain crosses from the scan_in side to the scan_out side. A folded strip is
# a vertical band that the chain goes up on one half and down on the other,
# which keeps both ends near pins on the south or north edge.
proc order_strip {strip layout width eastward from_south} {
  if {$layout eq "straight"} {
    return [serpentine $strip x $eastward $width]
  }
  lassign [split_even $strip 2 1] west east
  return [concat [serpentine $west y $from_south $width] [serpentine $east y [expr {!$from_south}] $width]]
}

# Move the last flop that is not a synchronizer's first stage to the end
# of an order.
proc end_off_sync {order clock} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_sync_first_stage [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    stop_flow "chain on $clock holds only synchronizer first stages"
  }
  if {$index != $last} {
    set point [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $point
  }
  return $order
}

# Cut each clock's flops into strips, try both layouts over a few band
# widths, keep the one with the least wire from pin to pin, and keep each
# chain from ending on a synchronizer's first stage.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set chains {}
set port $first_port
foreach clock $clocks {
  set points [dict get $domains $clock]
  set count [dict get $chains_of $clock]
  set ins {}
  set outs {}
  for {set index 0} {$index < $count} {incr index} {
    lappend ins [port_point "scan_in\[[expr {$port + $index}]\]"]
    lappend outs [port_point "scan_out\[[expr {$port + $index}]\]"]
  }

  # balance the shared segment into the sizes, on the last chain
  set tail {}
  if {$shared_clock ne "" && $clock eq "clk"} {
    set tail [dict get $domains $shared_clock]
  }
  set sizes [even_sizes [expr {[llength $points] + [llength $tail]}] $count]
  set shortest [expr {[lindex $sizes end] - [llength $tail]}]
  if {$shortest < 1} {
    stop_flow "[llength $tail] $shared_clock flops do not fit on one chain of [lindex $sizes end]"
  }
  lset sizes end $shortest

  set eastward [expr {[lindex $outs 0 1] >= [lindex $ins 0 1]}]
  set from_south [expr {[lindex $ins 0 2] <= $core_middle}]
  set best {}
  foreach layout {straight folded} {
    set strips [split_sizes $points $sizes [expr {$layout eq "straight" ? 2 : 1}]]
    foreach microns {1 2 3 4 6 8 12} {
      set orders {}
      set length 0
      foreach strip $strips in $ins out $outs {
        set order [order_strip $strip $layout [expr {$microns * $dbu}] $eastward $from_south]
        lappend orders $order
        incr length [expr {[wire_length $order] + [distance $in [lindex $order 0]] + [distance [lindex $order end] $out]}]
      }
      if {$best eq {} || $length < $best_length} {
        set best $orders
        set best_length $length
        set best_layout "$layout strips, bands of $microns um"
      }
    }
  }
  puts "clock $clock: $count chains, $best_layout, [format %.0f [expr {double($best_length) / $dbu}]] um from pin to pin"
  foreach order $best {
    lappend chains [list $clock [end_off_sync $order $clock] 0]
  }

  # Run the shared segment in bands from the end of the last chain to its
  # scan_out pin.
  if {$tail ne {}} {
    lassign [lindex $chains end] clock head
    set from [lindex $head end]
    set out [lindex $outs end]
    set tail_best {}
    foreach ascending {1 0} {
      foreach microns {1 2 3 4 6 8 12} {
        set order [serpentine $tail x $ascending [expr {$microns * $dbu}]]
        set length [expr {[distance $from [lindex $order 0]] + [wire_length $order] + [distance [lindex $order end] $out]}]
        if {$tail_best eq {} || $length < $tail_length} {
          set tail_best $order
          set tail_length $length
        }
      }
    }
    set tail_best [end_off_sync $tail_best $shared_clock]
    lset chains end [list "$clock,$shared_clock" [concat $head $tail_best] [llength $head]]
    puts "clock $shared_clock: [llength $tail] flops after [llength $head] on $clock, [format %.0f [expr {double($tail_length) / $dbu}]] um"
  }
  incr port $count
}

# Hook the chains up: scan_in to the first SI, each QN to the next SI, and
# the last QN to the scan_out driver in place of its tie cell.
set removed_ties 0
set report {}
set lockups {}
set chain 0
foreach entry $chains {
  lassign $entry clock order lockup_at
  set port [expr {$first_port + $chain}]
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set out_term [$block findBTerm "scan_out\[$port\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    stop_flow "scan port $port missing"
  }
  set feed [$in_term getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_term connect $feed
  }
  set step 0
  foreach point $order {
    set inst [lindex $point 0]

    # Put a latch that is open while the launching clock is low between
    # the two clocks' segments. It holds the last clk flop's value for half
    # a shift period, so the next flop may see its clock that much later,
    # and the hold check between the clocks, which the constraints cut,
    # is not needed.
    if {$lockup_at > 0 && $step == $lockup_at} {
      set launch [lindex $order [expr {$step - 1}] 0]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $feed
      set feed [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $feed
      $latch setOrient [$launch getOrient]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      lappend lockups [list $chain [lindex [split $clock ,] 0] [plain_name [$launch getName]] [plain_name [$inst getName]] $step]
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $feed
    set qn [$inst findITerm QN]
    set feed [$qn getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "scan_chain${port}_$step"]
      $qn connect $feed
    }
    incr step
  }

  set out_net [$out_term getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [driver_of $out_net]}]
  set old_net $out_net
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    set source [expr {$old_net eq "NULL" ? "NULL" : [driver_of $old_net]}]
    if {$source ne "NULL" && ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      stop_flow "scan_out\[$port\] is buffered from [[$source getInst] getName], not a tie"
    }
    $input disconnect
    $input connect $feed
  } elseif {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    if {$out_net ne "NULL"} {
      $out_term disconnect
    }
    $out_term connect $feed
  } else {
    stop_flow "scan_out\[$port\] is driven by [[$driver getInst] getName], not a tie"
  }

  # remove a tie cell that is left without a load
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
        incr removed_ties
      }
      odb::dbNet_destroy $old_net
    }
  }

  lappend report [list $chain "scan_in\[$port\]" "scan_out\[$port\]" [llength $order] $clock \
    [format %.0f [expr {double([wire_length $order]) / $dbu}]] \
    [plain_name [[lindex $order 0 0] getName]] [plain_name [[lindex $order end 0] getName]]]
  incr chain
}

# check that nothing is left on the enable but the SE pins
set held 0
foreach iterm [$enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    incr held
  }
}
if {$held > 0} {
  stop_flow "$held scan inputs still on scan_en"
}

# legalize the lockup latch beside its launching flop
if {$lockups ne {}} {
  detailed_placement
  check_placement -verbose
}

# report the chains
set chained 0
set lines {}
lappend lines [format "%-5s %-12s %-13s %6s %-9s %7s  %s" chain scan_in scan_out length clock wire_um "first flop / last flop"]
foreach row $report {
  lassign $row index in_port out_port length clock wire first last
  incr chained $length
  lappend lines [format "%-5d %-12s %-13s %6d %-9s %7s  %s" $index $in_port $out_port $length $clock $wire $first]
  lappend lines [format "%-57s %s" "" $last]
}
lappend lines ""
foreach lockup $lockups {
  lassign $lockup index launch_clock launch capture count
  lappend lines "chain $index: lockup latch scan_lockup (DLLx1_ASAP7_75t_R on $launch_clock) after flop $count, from $launch to $capture"
}
lappend lines "level $level: $chained of $flop_total scan flops on [llength $report] chains, $removed_ties tie cells removed"
lappend lines "not on a chain: [llength $unchained]"
foreach line $unchained {
  lappend lines "  $line"
}
file mkdir $out_dir/reports
set file [open $out_dir/reports/scan_chains.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

write_db $out_dir/5_3_scan.odb
write_verilog $out_dir/5_3_scan.v
puts "scan stitching of $level done"
