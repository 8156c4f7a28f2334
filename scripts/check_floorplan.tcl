# Floorplan and scan check

source flow/settings.tcl
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_2_place"}]
set database build/flow/$level/$stage.odb
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
puts "checking $level at $stage"

# specification targets
set target_utilization 0.52
set halo 2.0
set max_channel 12.0
set chains_per_level 8
set max_chain_length 1000

# sort instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check that every macro is placed and fixed, inside the core, on the
# manufacturing grid and clear of every other macro.
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name is fixed ([$inst getPlacementStatus])"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "macro $name lies inside the core"
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "macro $name is on the manufacturing grid"
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
    verdict $apart "macro $name does not overlap [$other getName]"
  }
}

# Check the halo: a placement blockage over it, and once cells are legal,
# no standard cell within it.
set reach [expr {round($halo * $dbu)}]
foreach macro $macros {
  set mbox [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= max([$core xMin], [$mbox xMin] - $reach) && [$box yMin] <= max([$core yMin], [$mbox yMin] - $reach) &&
        [$box xMax] >= min([$core xMax], [$mbox xMax] + $reach) && [$box yMax] >= min([$core yMax], [$mbox yMax] + $reach)} {
      set covered 1
    }
  }
  verdict $covered "macro [$macro getName] has a $halo um placement blockage"
}
if {[string match 5_1_* $stage]} {
  puts "INFO cells not legalized at $stage, halo intrusions unchecked"
} else {
  set intrusions 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $reach + 1 && [$box xMin] < [$mbox xMax] + $reach - 1 &&
          [$box yMax] > [$mbox yMin] - $reach + 1 && [$box yMin] < [$mbox yMax] + $reach - 1} {
        incr intrusions
        if {$intrusions <= 5} {
          puts "  [$inst getName] lies within $halo um of [$macro getName]"
        }
      }
    }
  }
  verdict [expr {$intrusions == 0}] "no cell inside a macro halo ($intrusions found)"
}

# Check that every supply pin is connected.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
verdict [expr {$open_supplies == 0}] "every supply pin is connected ($open_supplies open)"

# Utilization as the specification defines it.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
if {$level eq "ssm_part"} {
  verdict [expr {$utilization <= $target_utilization}] \
    "utilization [format %.1f [expr {100 * $utilization}]]% is within [expr {round(100 * $target_utilization)}]%"
} else {
  puts "INFO top utilization [format %.1f [expr {100 * $utilization}]]%"
}

# Return the side of the die that a pin lies on.
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# Check pin sides, and that no pin lies above the level's top layer.
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits_text -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M\d)"} $limits_text -> top_supply_layer]} {
  puts "FAIL no routing layers in signoff/$level.limits.toml"
  exit 1
}
set top_routing [$tech findLayer $top_layer]
set top_supply [$tech findLayer $top_supply_layer]
set expected {}
if {$level eq "ssm_part"} {
  set expected {* bottom}
} else {
  set expected {tok_* top l2_* bottom clk bottom rst_n bottom ring_clk left ring_rst_n left ring_in_* left
                test_mode left scan_en left mbist_mode left ring_out_* right
                {scan_in\[[0-9]\]} left {scan_in\[1[0-5]\]} left {scan_in\[3[2-9]\]} left scan_in* right
                {scan_out\[[0-9]\]} left {scan_out\[1[0-5]\]} left scan_out* right}
}
set wrong_side 0
set high_pins 0
set checked_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {$signal ? $top_routing : $top_supply}]
      if {[$layer getRoutingLevel] > [$limit getRoutingLevel]} {
        incr high_pins
        puts "  $name has a pin on [$layer getName]"
      }
      if {!$signal && $level eq "ssm_part" && [$layer getName] ne $top_supply_layer} {
        incr high_pins
        puts "  supply $name has a pin on [$layer getName], not $top_supply_layer"
      }
    }
  }
  if {!$signal} {
    continue
  }
  incr checked_pins
  set side [pin_side $bterm]
  set want ""
  foreach {pattern wanted} $expected {
    if {[string match $pattern $name]} {
      set want $wanted
      break
    }
  }
  if {$want eq ""} {
    puts "  $name has no expected side"
    incr wrong_side
  } elseif {$side ne $want} {
    puts "  $name is on the $side edge, not $want"
    incr wrong_side
  }
}
verdict [expr {$checked_pins > 0 && $wrong_side == 0}] "$checked_pins signal pins on their edges ($wrong_side misplaced)"
verdict [expr {$high_pins == 0}] "no pin above $top_layer, supply pins on $top_supply_layer ($high_pins wrong)"

# Check the flow's own routing layers against the limits.
verdict [expr {[lindex [split $signal_layers($level) -] end] eq $top_layer}] "flow routes signals up to $top_layer"
verdict [expr {[lindex [split $clock_layers($level) -] end] eq $top_layer}] "flow routes clocks up to $top_layer"

# Check macro orientation and arrangement.
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {$level eq "ssm_part"} {
  set orientations [lmap inst $ordered {$inst getOrient}]
  verdict [expr {$orientations eq {MY R0 MY R0}}] "state macros west to east are $orientations, facing pairs MY R0 MY R0"
  foreach inst $macros {
    verdict [expr {[[$inst getBBox] yMax] + round($halo * $dbu) > [$core yMax]}] "macro [$inst getName] stands on the north edge"
  }
} else {
  set partitions [lmap inst $ordered {expr {[[$inst getMaster] getName] eq "ssm_part" ? $inst : [continue]}}]
  set memories [lmap inst $ordered {expr {[[$inst getMaster] getName] ne "ssm_part" ? $inst : [continue]}}]
  verdict [expr {[llength $partitions] == 4}] "four partitions ([llength $partitions])"
  foreach inst $partitions {
    verdict [expr {[$inst getOrient] eq "R0" && [[$inst getBBox] yMax] == [$core yMax]}] "partition [$inst getName] is R0 on the north edge"
  }
  # The top macros sit between the second and third partition, pins inward.
  set tile_west [[[lindex $partitions 1] getBBox] xMax]
  set tile_east [[[lindex $partitions 2] getBBox] xMin]
  set middle [expr {($tile_west + $tile_east) / 2}]
  foreach inst $memories {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $tile_west && [$box xMax] <= $tile_east}]
    set facing [expr {([$box xMax] <= $middle) ? "MY" : "R0"}]
    verdict [expr {$inside && [$inst getOrient] eq $facing}] "macro [$inst getName] in the top tile, [$inst getOrient] with pins inward"
  }
  foreach {west east} {0 1 2 3} {
    set gap [expr {double([[[lindex $partitions $east] getBBox] xMin] - [[[lindex $partitions $west] getBBox] xMax]) / $dbu}]
    verdict [expr {$gap >= 0 && $gap <= $max_channel}] "channel between partitions $west and $east is [format %.3f $gap] um"
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {$ratio >= 4.0 && $ratio <= 6.0}] "strip aspect ratio [format %.2f $ratio] is about 5:1"
}

# Trace the scan chains from each scan input, through buffers and
# inverters, flop by flop, to a scan output.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Find the next scan input or scan output behind a net, searching every
# branch of the buffers and inverters on it, since the last flop of a chain
# can also drive functional logic.
proc next_stop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [sinks $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {none {}}
}

set scan_flops {}
set held 0
foreach inst $cells {
  set si [$inst findITerm SI]
  if {[string match SDF* [[$inst getMaster] getName]] && $si ne "NULL"} {
    lappend scan_flops $inst
    set net [$si getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} {
      incr held
    }
  }
}
if {[llength $scan_flops] == 0} {
  verdict 0 "scan flops present"
} elseif {$held == [llength $scan_flops]} {
  puts "INFO chains not stitched: all [llength $scan_flops] scan inputs held on scan_en, lengths unchecked"
} else {
  set chained 0
  for {set index 0} {$index < $chains_per_level} {incr index} {
    set port [$block findBTerm "scan_in\[[expr {$level eq "ssm_part" ? $index : 32 + $index}]\]"]
    set length 0
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set ending ""
    while {$net ne "NULL" && $ending eq "" && $length <= $max_chain_length + 1} {
      lassign [next_stop $net] kind target
      if {$kind eq "port"} {
        set ending $target
      } elseif {$kind eq "flop"} {
        incr length
        set net [[$target findITerm QN] getNet]
      } else {
        set net "NULL"
      }
    }
    incr chained $length
    verdict [expr {$ending ne "" && $length > 0 && $length <= $max_chain_length}] "chain $index has $length flops, ends at [expr {$ending eq "" ? "nothing" : $ending}]"
  }
  verdict [expr {$chained == [llength $scan_flops]}] "chains hold $chained of [llength $scan_flops] scan flops"
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
