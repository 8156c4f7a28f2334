# Placement reports

source flow/settings.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set out_dir build/flow/$level
set report_dir $out_dir/reports
read_db $out_dir/5_2_place.odb
read_kit_libs $level SS
read_constraints constraints/$level/$mode.sdc
set_level_layers $level
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing of this mode at the slow corner
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/timing_$mode.rpt
set setup_slack [sta::worst_slack_cmd max]
set summary [open $report_dir/summary_$mode.rpt w]
puts $summary "$mode setup WNS [format %.1f [sta::time_sta_ui $setup_slack]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
if {$mode ne "func"} {
  close $summary
  exit
}
write_def $out_dir/5_2_place.def

# Utilization as the specification defines it: cells with taps, buffers and
# clock cells over the core less the macro footprints, fill and decap out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
set flavors [dict create L 0 R 0 SL 0]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  dict incr masters [$master getName]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts $summary "cells $cell_count, cell area [format %.1f $cell_area] um2"
puts $summary "utilization [format %.1f [expr {100 * $utilization}]]% of [format %.1f [expr {$core_area - $macro_area}]] um2 free core"
dict for {flavor count} $flavors {
  puts $summary "Vt $flavor [format %.1f [expr {100.0 * $count / $cell_count}]]% ($count cells)"
}

# Channels between neighboring partitions, west to east.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssm_part"} {
    lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lassign [lindex $partitions [expr {$index - 1}]] west_min west_max west_name
  lassign [lindex $partitions $index] east_min east_max east_name
  puts $summary "gap $west_name to $east_name [format %.3f [expr {double($east_min - $west_max) / $dbu}]] um"
}
close $summary

# cell counts by master
set counts [open $report_dir/cells.rpt w]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts $counts [format "%7d %s" $count $name]
}
close $counts
puts "reports of $level done"
