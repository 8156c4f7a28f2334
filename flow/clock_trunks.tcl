# Clock trunks from the top's clock port to the partitions' clock pins
#
# A partition's port flip-flops sit about 340 ps behind its clock pin (its
# routed view's .clock file), and the top's flip-flops across its pins (the
# band's) must be clocked at the same time. Each partition pin gets its own
# chain of large buffers from the clock port, up to the band's top edge and
# along it; every chain is as long as the one to the farthest partition and
# has the same buffers at the same spacing, so that the four scale alike
# from corner to corner. The register tree hangs on a chain of the same
# buffers too (the band trunk), tapped where the band's flip-flops come
# nearest the latest partition's port flip-flops, so that the band scales
# as the partitions do; delay buffers in front of each earlier pin bring it
# to the same time. All is measured on the placement estimate with the
# clock wires on M5.

source flow/clock_insertion.tcl

set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_R
# distance between trunk buffers and below the partitions' edge, um
set trunk_step 70.0
set trunk_clearance 4.0
# distance of a trunk's return lane below its outward lane, um
set trunk_return 4.0
# how near the target the mean must come, ps
set trunk_tolerance 6.0

# Extracted, run top-r5 put the band's flip-flops 40 ps before this
# estimate, the partition pins 9 ps after it on average, and the port
# flip-flops 12 ps nearer their pin than the view's .clock says. The band is
# therefore aimed this much later than the port flip-flops' estimate, ps.
set trunk_extraction_offset 36.0

# Create a placed buffer at a point given in um.
proc trunk_buffer_at {name master_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stop_flow "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the centre of a box in um.
proc trunk_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the geometry of one partition's trunk in um: the port's x and y,
# the trunk's height, the pin's x, and the direct length up from the port
# to the band's top edge and along it to the pin.
proc trunk_geometry {inst} {
  global trunk_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [trunk_centre [[$block findBTerm clk] getBBox]] port_x port_y
  lassign [trunk_centre [[$inst findITerm clk] getBBox]] pin_x pin_y
  set y_start [expr {$port_y + 1.0}]
  set y_trunk [expr {[[$inst getBBox] yMin] / double($dbu) - $trunk_clearance}]
  set length [expr {$y_trunk - $y_start + abs($pin_x - $port_x)}]
  return [list $port_x $y_start $y_trunk $pin_x $length]
}

# Return the point at a distance along a polyline of {x y} points.
proc trunk_point {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $span || $b eq [lindex $points end]} {
      set f [expr {$span > 0 ? min(1.0, $distance / $span) : 0.0}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $span}]
  }
}

# Build one partition's trunk from the clock port net to its clock pin, up
# from the port to the band's top edge and along it, with the given length
# and number of segments. A trunk shorter than that length runs past its
# pin and comes back along a lane trunk_return below, so that every trunk
# has the same buffers at the same spacing and the same wire, and the
# trunks stay balanced at every corner. Return the net that reaches the pin.
proc build_trunk {inst root length segments} {
  global trunk_buffer trunk_return
  set block [ord::get_db_block]
  set name [$inst getName]
  set pin [$inst findITerm clk]
  lassign [trunk_geometry $inst] port_x y_start y_trunk pin_x direct
  set direction [expr {$pin_x < $port_x ? -1.0 : 1.0}]
  set points [list [list $port_x $y_start] [list $port_x $y_trunk]]
  set extra [expr {$length - $direct}]
  if {$extra > 2.0 * $trunk_return} {
    set turn [expr {$pin_x + $direction * ($extra - $trunk_return) / 2.0}]
    lappend points [list $turn $y_trunk] [list $turn [expr {$y_trunk - $trunk_return}]] \
      [list $pin_x [expr {$y_trunk - $trunk_return}]]
  } else {
    lappend points [list $pin_x $y_trunk]
  }
  set net $root
  for {set k 0} {$k <= $segments} {incr k} {
    lassign [trunk_point $points [expr {$k * $length / $segments}]] x y
    set buffer [trunk_buffer_at clk_trunk_${name}_$k $trunk_buffer $x $y]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_trunk_${name}_net_$k]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  puts [format "trunk to %s: %.1f um direct, %.1f um built, %d buffers" $name $direct $length [expr {$segments + 1}]]
  return $net
}

# Put one delay buffer between a trunk's last net and the partition's pin.
proc add_trunk_delay {inst index {master ""}} {
  global delay_buffer
  if {$master eq ""} {
    set master $delay_buffer
  }
  set block [ord::get_db_block]
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lassign [trunk_centre [[[$net getFirstOutput] getInst] getBBox]] x y
  set buffer [trunk_buffer_at clk_trunk_${name}_delay_$index $master $x $y]
  set inner [odb::dbNet_create $block clk_trunk_${name}_delay_net_$index]
  $inner setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $pin connect $inner
  return $buffer
}

# Take out a delay buffer that add_trunk_delay or add_root_delay put in:
# its loads go back to its input net.
proc remove_trunk_delay {buffer} {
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

# Put one buffer between the register tree's input net and all its loads,
# at the clock port, and return the new input net.
proc add_root_delay {net index {master ""}} {
  global delay_buffer
  if {$master eq ""} {
    set master $delay_buffer
  }
  set block [ord::get_db_block]
  lassign [trunk_centre [[$block findBTerm clk] getBBox]] x y
  set buffer [trunk_buffer_at clk_root_delay_$index $master $x [expr {$y + 2.0}]]
  set inner [odb::dbNet_create $block clk_root_delay_net_$index]
  $inner setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Time the design with the tree built and return the late clock arrival at
# each partition's clock pin.
proc trunk_arrivals {partitions} {
  global level
  set ::clock_tree_built 1
  read_constraints constraints/$level/func.sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach inst $partitions {
    dict set arrivals [$inst getName] [flow_clock_arrival [$inst getName]/clk]
  }
  return $arrivals
}

# Build a chain of trunk buffers from the clock port, spacing um apart
# along a loop up from the port and back down beside it, and move the
# register tree onto its last output. Return the chain's buffers in order.
proc build_band_trunk {root count spacing} {
  global trunk_buffer
  set block [ord::get_db_block]
  lassign [trunk_centre [[$block findBTerm clk] getBBox]] port_x port_y
  set y_start [expr {$port_y + 1.0}]
  set length [expr {($count - 1) * $spacing}]
  set rise [expr {min(12.0, $length / 2.0)}]
  set width [expr {($length - 2.0 * $rise) / 2.0}]
  set points [list [list $port_x $y_start] [list $port_x [expr {$y_start + $rise}]] \
    [list [expr {$port_x - $width}] [expr {$y_start + $rise}]] [list [expr {$port_x - $width}] $y_start] \
    [list $port_x $y_start]]
  set loads [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [string match clk_trunk_* [[$iterm getInst] getName]]} continue
    set iterm
  }]
  set net $root
  set chain {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [trunk_point $points [expr {$k * $spacing}]] x y
    set buffer [trunk_buffer_at clk_band_trunk_$k $trunk_buffer $x $y]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_band_trunk_net_$k]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $chain
}

proc build_partition_trunks {partitions} {
  global part_dir trunk_tolerance trunk_extraction_offset report_dir trunk_step
  set block [ord::get_db_block]

  # the port flip-flops' mean arrival behind the partition's clock pin
  set file $part_dir/final/ssm_part_SS.clock
  if {![file exists $file]} {
    stop_flow "no $file: write the partition's routed views first"
  }
  set view [dict create]
  foreach line [split [string trim [exec grep -v "^#" $file]] "\n"] {
    dict set view {*}$line
  }
  set port_mean [dict get $view mean]

  # every trunk as long as the longest
  set root [[$block findBTerm clk] getNet]
  set longest 0.0
  foreach inst $partitions {
    set longest [expr {max($longest, [lindex [trunk_geometry $inst] 4])}]
  }
  set segments [expr {max(1, int(ceil($longest / $trunk_step)))}]
  foreach inst $partitions {
    build_trunk $inst $root $longest $segments
  }

  # Feed the register tree through a trunk of its own, of the same buffers
  # at the same spacing, so that the band's clock path scales from corner
  # to corner as the partitions' do. The chain loops out from the port and
  # back, and the tree is hung on the chain's output whose arrival, with
  # the tree's own delay, comes nearest the latest partition's port
  # flip-flops.
  set band [flow_band_registers $partitions]
  set spacing [expr {$longest / $segments}]
  set chain [build_band_trunk $root [expr {$segments + 3}] $spacing]
  set arrivals [trunk_arrivals $partitions]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set goal [expr {$latest + $port_mean + $trunk_extraction_offset}]
  set band_mean [lindex [flow_register_arrivals $band] 1]
  set tap_arrival [flow_clock_arrival [[lindex $chain end] getName]/Y]
  set tree_delay [expr {$band_mean - $tap_arrival}]
  set best 0
  set best_error inf
  set k 0
  foreach buffer $chain {
    set error [expr {abs([flow_clock_arrival [$buffer getName]/Y] + $tree_delay - $goal)}]
    if {$error < $best_error} {
      set best $k
      set best_error $error
    }
    incr k
  }
  set tap [[[lindex $chain $best] findITerm Y] getNet]
  foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  foreach buffer [lrange $chain [expr {$best + 1}] end] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set root_buffers [expr {$best + 1}]
  puts [format "band trunk: %d of %d buffers, tree %.1f ps behind its tap, goal %.1f ps, error %.1f ps" \
    $root_buffers [llength $chain] $tree_delay $goal $best_error]
  set arrivals [trunk_arrivals $partitions]

  # the target from the top's flip-flops across the partitions' pins
  lassign [flow_register_arrivals $band] band_count band_mean band_least band_greatest
  set target [expr {$band_mean - $port_mean - $trunk_extraction_offset}]
  puts [format "band: %d flip-flops, mean %.1f ps; port flip-flops %.1f ps behind the pin; target %.1f ps; %d band trunk buffers" \
    $band_count $band_mean $port_mean $target $root_buffers]

  # Add delay buffers, no more than the last round's delay per buffer says,
  # until each pin is within half a buffer of the target.
  set step 40.0
  set added [dict create]
  foreach inst $partitions {
    dict set added [$inst getName] 0
  }
  for {set round 0} {$round < 6} {incr round} {
    set changed {}
    foreach inst $partitions {
      set name [$inst getName]
      set short [expr {$target - [dict get $arrivals $name]}]
      if {$short <= max($trunk_tolerance, $step / 2.0)} {
        continue
      }
      set count [expr {max(1, int($short / $step))}]
      for {set k 0} {$k < $count} {incr k} {
        add_trunk_delay $inst [dict get $added $name]
        dict incr added $name
      }
      lappend changed $name $count [dict get $arrivals $name]
    }
    if {[llength $changed] == 0} {
      break
    }
    set arrivals [trunk_arrivals $partitions]
    # the mean delay of one buffer in this round
    set total 0.0
    set buffers 0
    foreach {name count before} $changed {
      set total [expr {$total + [dict get $arrivals $name] - $before}]
      incr buffers $count
    }
    set step [expr {max(5.0, $total / $buffers)}]
    puts [format "trunk round %d: %d delay buffers, %.1f ps each" $round $buffers $step]
  }

  set out [open $report_dir/clock_trunks.rpt w]
  puts $out "Partition clock trunks, late arrival at SS on the placement estimate (ps)"
  puts $out [format "band flip-flops %d, mean %.1f, least %.1f, greatest %.1f" $band_count $band_mean $band_least $band_greatest]
  puts $out [format "port flip-flops behind the pin %.1f (from %s)" $port_mean $file]
  puts $out [format "offset for extraction %.1f" $trunk_extraction_offset]
  puts $out [format "band trunk buffers %d" $root_buffers]
  puts $out [format "target at the pins %.1f" $target]
  foreach inst $partitions {
    set name [$inst getName]
    puts $out [format "%s pin %.1f, delay buffers %d, port flip-flops expected at %.1f" \
      $name [dict get $arrivals $name] [dict get $added $name] [expr {[dict get $arrivals $name] + $port_mean + $trunk_extraction_offset}]]
  }
  close $out
  puts [exec cat $report_dir/clock_trunks.rpt]
}
