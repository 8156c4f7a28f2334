# Partition port flip-flops against the band at one corner, on a placed,
# routed or global-routed top database
#
# The cross-level clock skew (scripts/clock_report.tcl) needs sign-off's
# extracted wires. This report reads any top database of the flow from the
# clock tree stage on, so that a change to the clock trunks can be judged
# at global route. It times the design at one corner, with the global
# route's estimate or, where SPEF names a file, with extracted wires, and
# gives:
#   - the band flip-flops' mean late clock arrival,
#   - each partition's clock pin arrival and the offset of its port
#     flip-flops (pin plus the partition view's .clock mean) from the
#     band's mean,
#   - the arrival at the output of each root delay buffer (clk_root_delay_*)
#     and of each partition's last trunk buffer, with the cell type.
#
#   ODB=build/flow/ssm_top/7_groute.odb CORNER=FF LEVEL=ssm_top \
#     openroad -no_init -no_splash -threads 1 -exit scripts/clock_offsets.tcl
#
# It writes build/reports/clock_offsets_CORNER.rpt (REPORT overrides) and
# ends with status 1 when an input is missing or a partition's clock pin
# has no arrival.

source flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level ssm_top
set corner [setting CORNER SS]
set odb [setting ODB build/flow/ssm_top/7_groute.odb]
set spef [setting SPEF ""]
set report [setting REPORT build/reports/clock_offsets_$corner.rpt]
set view_file $part_dir/final/ssm_part_$corner.clock

foreach file [concat $odb $view_file $spef] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
if {[llength [corner_libs $corner]] == 0} {
  puts "FAIL no cell libraries for corner $corner"
  exit 1
}

read_db $odb
read_corner_libs $level [list $corner]
set_level_layers $level
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -global_routing
  set wires "global route estimate"
} else {
  read_spef $spef
  set wires "extracted wires from $spef"
}
source flow/clock_insertion.tcl

set view [dict create]
foreach line [split [string trim [exec grep -v "^#" $view_file]] "\n"] {
  dict set view {*}$line
}
set port_mean [dict get $view mean]

# Return the late rising arrival at a pin, or stop where there is none.
proc late {name} {
  set time [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    puts "FAIL no clock arrival at $name"
    exit 1
  }
  return $time
}

set block [ord::get_db_block]
set partitions [lmap cell [get_cells -filter "ref_name == ssm_part"] {$block findInst [get_full_name $cell]}]
if {[llength $partitions] != 4} {
  puts "FAIL [llength $partitions] partitions found, 4 expected"
  exit 1
}
set band [flow_band_registers $partitions]
lassign [flow_register_arrivals $band] count band_mean least most

file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock arrival at $corner on $odb, $wires (ps)"
puts $out [format "band: %d flip-flops, mean %.1f, least %.1f, greatest %.1f" $count $band_mean $least $most]
puts $out [format "port flip-flops behind the partition's pin: %.1f (%s)" $port_mean $view_file]
foreach inst $partitions {
  set name [$inst getName]
  set pin [late $name/clk]
  set trunk [lsort -dictionary [lmap cell [get_cells -quiet clk_trunk_${name}_*] {
    if {![regexp "^clk_trunk_${name}_\\d+\$" [get_full_name $cell]]} continue
    get_full_name $cell
  }]]
  set last [expr {[llength $trunk] ? [format "last trunk buffer %s at %.1f" [lindex $trunk end] [late [lindex $trunk end]/Y]] : "no trunk buffers"}]
  puts $out [format "%s: pin %.1f, port flip-flops offset %+.1f from the band's mean; %d trunk buffers, %s" \
    $name $pin [expr {$pin + $port_mean - $band_mean}] [llength $trunk] $last]
}
# the register tree's feed: the band trunk, and any root delay buffers that
# the ECO put in front of it
foreach pattern {clk_root_delay_* clk_band_trunk_*} {
  foreach cell [lsort -dictionary [lmap cell [get_cells -quiet $pattern] {get_full_name $cell}]] {
    puts $out [format "register tree feed %s %s: output at %.1f" $cell [get_property [get_cells $cell] ref_name] [late $cell/Y]]
  }
}
close $out
puts [exec cat $report]
