# Reroute the nets that the detailed router left in violation
#
# The detailed router ends some runs with a violation that it keeps
# through every iteration (run top-r14's first route: one M6 short where a
# long buffered net climbed to M7 0.25 um inside partition 2's west edge).
# This stage reads the router's report of the stage it repairs, destroys
# the wires of every net that the report names, and routes the block
# again, which routes those nets afresh around the wires that stay. It
# stops the flow if violations remain.

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
set stage $::env(REPAIR_STAGE)
set report $::env(REPAIR_REPORT)
set result $::env(REPAIR_OUT)
read_db $out_dir/$stage.odb
set block [ord::get_db_block]

# Apply the low-Vt swaps that flow/vt_swap.tcl found on this database,
# if any: same footprint and pins, so the wires stand.
if {[info exists ::env(REPAIR_SWAPS)]} {
  read_corner_libs $level {SS FF}
  set swap_file $::env(REPAIR_SWAPS)
  set swap_source [open $swap_file]
  gets $swap_source swap_header
  close $swap_source
  if {![string match "*from $stage.odb:*" $swap_header]} {
    stop_flow "$swap_file was written for another start: $swap_header"
  }
  source $swap_file
  puts "swapped [expr {[llength [split [string trim [exec cat $swap_file]] \n]] - 1}] cells to low Vt"
}

set handle [open $report]
set text [read $handle]
close $handle
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  lappend names $name
}
set names [lsort -unique $names]
set violations [regexp -all {violation type:} $text]
puts "$report: $violations violations on [llength $names] nets: $names"
if {$violations > 0 && [llength $names] == 0} {
  stop_flow "the violations in $report name no net"
}
# Routing goes without fillers, as in the ECO stage.
remove_fillers

# Resize the cells that REPAIR_RESIZE names (instance master pairs), such
# as a clock buffer whose far loads break the clock slew limit, and
# legalize them with every other cell locked. Their nets are routed again.
set moved {}
if {[info exists ::env(REPAIR_RESIZE)] && [llength $::env(REPAIR_RESIZE)] > 0} {
  if {![info exists ::env(REPAIR_SWAPS)]} {
    read_corner_libs $level {SS FF}
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach {name master} $::env(REPAIR_RESIZE) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop_flow "no instance $name to resize"
    }
    puts "resize $name from [[$inst getMaster] getName] to $master"
    replace_cell [list $name] $master
  }
  set locked {}
  foreach inst [$block getInsts] {
    set entry [dict get $places [$inst getName]]
    if {[lindex $entry 1] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names [$net getName]
        }
      }
    }
  }
  set names [lsort -unique $names]
  puts "[llength $moved] cells resized or moved; [llength $names] nets to route again"
}

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop_flow "no net $name in $stage"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  stop_flow "$level has unrouted nets after the repair"
}
set handle [open $report_dir/repair_drc.rpt]
set left [regexp -all {violation type:} [read $handle]]
close $handle
puts "violations left: $left"
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies
write_db $out_dir/$result.odb
if {$left > 0} {
  stop_flow "$left routing violations remain after the repair"
}
puts "route repair of $level done"
