# Utilization and channel check

source flow/settings.tcl
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/$level/$stage.odb"}]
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
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "checking $level at $stage ($database)"

# specification targets
set target_utilization 52.0
set max_channel 12.0

# The cell area still grows by repair and the clock tree until routing, so
# the goal is judged from the clock tree on. The tolerance covers the
# planning allowance of 15% either way.
set tolerance 5.0
set judged [expr {[scan $stage %d] >= 6}]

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

# Add up cell areas, taps, buffers and clock cells in, fill and decap out.
set cell_area 0.0
set fill_area 0.0
set tap_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  if {[regexp {^TAPCELL} [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "INFO cells %.1f um2 (taps %.1f um2), fill and decap %.1f um2 left out" $cell_area $tap_area $fill_area]
puts [format "INFO core %.1f um2 less %d macros of %.1f um2 leaves %.1f um2" $core_area [llength $macros] $macro_area $free_area]
set message [format "utilization %.2f%% against the goal of %.0f%%" $utilization $target_utilization]
if {$level eq "ssm_part" && $judged} {
  verdict [expr {abs($utilization - $target_utilization) <= $tolerance}] "$message +/- [format %.0f $tolerance] points"
} else {
  puts "INFO $message, reported only at $level $stage"
}

# Return the sides of a block that carry signal pins.
proc pin_sides {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reach [dict create \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
    if {$nearest ni $sides} {
      lappend sides $nearest
    }
  }
  return $sides
}

# Return how far two spans overlap.
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

# Check the gap between every pair of neighbouring blocks. A gap between
# two sides without pins is a routing channel and must stay narrow. A gap
# that pins face holds logic and is only reported.
set sides {}
foreach inst $macros {
  dict set sides $inst [pin_sides $inst]
}
set channels 0
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    foreach {low high across_low across_high facing_a facing_b} {
      xMin xMax yMin yMax east west
      yMin yMax xMin xMax north south
    } {
      if {[$box_a $high] > [$box_b $low]} {
        continue
      }
      set span [overlap [$box_a $across_low] [$box_a $across_high] [$box_b $across_low] [$box_b $across_high]]
      if {$span <= 0} {
        continue
      }
      set span_low [expr {max([$box_a $across_low], [$box_b $across_low])}]
      set span_high [expr {min([$box_a $across_high], [$box_b $across_high])}]
      set between 0
      foreach c $macros {
        set box_c [$c getBBox]
        if {$c ne $a && $c ne $b && [$box_c $low] >= [$box_a $high] && [$box_c $high] <= [$box_b $low] &&
            [overlap $span_low $span_high [$box_c $across_low] [$box_c $across_high]] > 0} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      set gap [expr {double([$box_b $low] - [$box_a $high]) / $dbu}]
      set names "[$a getName] $facing_a side and [$b getName] $facing_b side"
      if {$facing_a in [dict get $sides $a] || $facing_b in [dict get $sides $b]} {
        puts [format "INFO %.3f um of logic between %s, pins facing" $gap $names]
      } else {
        incr channels
        verdict [expr {$gap <= $max_channel}] [format "channel of %.3f um between %s is within %.0f um" $gap $names $max_channel]
      }
    }
  }
}
if {[llength $macros] > 1 && $channels == 0} {
  puts "INFO no channel between blocks at $level"
}

puts "check_utilization: $failures failures"
exit [expr {$failures > 0}]
