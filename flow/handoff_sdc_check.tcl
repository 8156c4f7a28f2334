# Hand-off constraints against the ones they came from

source flow/settings.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir build/flow/$level
set handoff_dir build/handoff
set name $level.$mode.$corner
set sdc_file $handoff_dir/$name.sdc
set failures 0

# Refuse a file that still leans on anything outside itself.
set source [open $sdc_file]
set text [read $source]
close $source
foreach word {source reference_pin at_mean_arrival mean_clock_arrival {$}} {
  if {[string first $word $text] >= 0} {
    puts "FAIL $sdc_file holds '$word'"
    incr failures
  }
}

# Time the same layout with the written file alone.
read_db $out_dir/9_final.odb
read_kit_libs $level $corner
set_level_layers $level
read_spef $out_dir/9_final.spef
read_constraints $sdc_file
read_spef $out_dir/9_final.spef

# Compare the slack at every port, within 0.01 ps.
set reference [open $handoff_dir/work/$name.slack]
set compared 0
while {[gets $reference line] >= 0} {
  lassign $line port setup hold
  set port_object [get_ports -quiet $port]
  if {$port_object eq ""} {
    puts "FAIL port $port is missing"
    incr failures
    continue
  }
  foreach {side expected} [list max $setup min $hold] {
    set found [get_property $port_object slack_$side]
    # Compare unconstrained ports (INF) as words, because INF less INF is no number.
    if {$found eq $expected} {
      set same 1
    } elseif {[string is double -strict $expected] && [string is double -strict $found]} {
      set same [expr {abs($found - $expected) <= 0.01}]
    } else {
      set same 0
    }
    if {!$same} {
      puts "FAIL $port slack_$side $found ps, $expected ps with the project's constraints"
      incr failures
    }
    incr compared
  }
}
close $reference
puts "$name: $compared port slacks compared, $failures failures"
puts [expr {$failures ? "FAIL $name" : "PASS $name"}]
exit [expr {$failures > 0}]
