# Cell and wire delay along the clock trunks from the top's clock port to
# the partitions' clock pins, one corner a session
#
# The cross-level clock skew (scripts/clock_report.tcl) compares the band's
# flip-flops with the partitions' port flip-flops. The trunks reach the
# partitions over different lengths, and the flow balances them at the slow
# corner with delay buffers. Wire delay stays the same at every corner
# (sign-off extracts one set of parasitics for all), while cell delay
# roughly halves at FF, so a trunk whose delay is mostly wire comes late at
# FF against one balanced by cells. This report splits each trunk's late
# rising arrival into the two, stage by stage.
#
#   CORNER=FF sta -no_init -no_splash -threads 1 -exit scripts/clock_trunk_report.tcl
#
# It reads the top's routed netlist, the partition's timing view for the
# corner, sign-off's extracted wires of the top and the func constraints,
# and writes build/reports/clock_trunks_CORNER.rpt. It ends with status 1
# when an input is missing or a trunk can't be traced.

source flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corner [setting CORNER SS]
set top_netlist [setting TOP_NETLIST build/flow/ssm_top/9_final.v]
set part_view [setting PART_VIEW build/flow/ssm_part/final/ssm_part_$corner.lib]
set top_spef [setting TOP_SPEF build/signoff/ssm_top/parasitics/$corner.spef]
set report [setting REPORT build/reports/clock_trunks_$corner.rpt]
set partitions {u_part0 u_part1 u_part2 u_part3}

foreach file [list $top_netlist $part_view $top_spef] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
if {[llength [corner_libs $corner]] == 0} {
  puts "FAIL no cell libraries for corner $corner"
  exit 1
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach macro $level_macros(ssm_top) {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $part_view
read_verilog $top_netlist
link_design ssm_top
read_spef $top_spef
set ::clock_tree_built 1
read_sdc constraints/ssm_top/func.sdc
set_propagated_clock [all_clocks]
puts [format "clock_trunk_report: %s, timing updated, worst setup slack %.1f ps" $corner [worst_slack -max]]

# Return the late rising arrival at a pin, or stop where there is none.
proc late {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    puts "FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $time
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock trunks from the clock port to the partitions' clock pins, late rising arrival at $corner (ps)"
puts $out "written by scripts/clock_trunk_report.tcl from $top_netlist, $part_view and $top_spef\n"
puts $out [format "%-9s %8s %8s %8s %8s %7s" partition pin cells wires port stages]
set details {}
foreach part $partitions {
  set pin [get_pins -quiet $part/clk]
  if {[llength $pin] == 0} {
    puts "FAIL no pin $part/clk"
    exit 1
  }
  # Walk back from the partition's pin to the clock port, one buffer a
  # stage. Each stage's wire delay runs from its driver's output to the
  # next input on the way.
  set cells 0.0
  set wires 0.0
  set stages {}
  set load $pin
  while {1} {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] != 1 || [get_name $port] ne "clk"} {
        puts "FAIL the trunk to $part starts at no clock port"
        exit 1
      }
      set from_port [late $load]
      break
    }
    if {[llength $driver] != 1 || [llength $stages] > 40} {
      puts "FAIL the trunk to $part can't be traced at [get_full_name $load]"
      exit 1
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      puts "FAIL the trunk to $part passes [get_full_name $cell], which is no buffer"
      exit 1
    }
    set wire [expr {[late $load] - [late $driver]}]
    set delay [expr {[late $driver] - [late $inputs]}]
    set wires [expr {$wires + $wire}]
    set cells [expr {$cells + $delay}]
    set stages [linsert $stages 0 [format "  %-34s %-22s cell %6.1f  wire %6.1f" \
      [get_full_name $cell] [get_property $cell ref_name] $delay $wire]]
    set load $inputs
  }
  puts $out [format "%-9s %8.1f %8.1f %8.1f %8.1f %7d" $part [late $pin] $cells $wires $from_port [llength $stages]]
  lappend details [format "%s, first buffer input at %.1f ps:" $part $from_port] {*}$stages
}
puts $out "\nport: arrival at the first buffer's input, the clock port's driver and net; cells: the buffers' own delay; wires: every later net up to the pin\n"
puts $out [join $details "\n"]
close $out
puts [exec cat $report]
