# Hand-off constraints of one mode and corner

source flow/settings.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir build/flow/$level
set handoff_dir build/handoff
set name $level.$mode.$corner
file mkdir $handoff_dir/work

# Read the final layout at one corner, as flow/finish.tcl times it. The
# parasitics go in ahead of the constraints and again after them, because
# a load set later is timed wrongly until they are read again.
read_db $out_dir/9_final.odb
read_kit_libs $level $corner
set_level_layers $level
read_spef $out_dir/9_final.spef
set ::clock_tree_built 1
read_constraints constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/9_final.spef

# Record the slack at every port, which the written file must reproduce.
set slacks [open $handoff_dir/work/$name.slack w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $slacks "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $slacks

# Write the constraints as read, every loop and variable expanded.
set raw $handoff_dir/work/$name.raw.sdc
write_sdc -digits 4 $raw

# Replace each reference pin by its clock arrival at this corner. An input
# delay counts from the pin's arrival, so the arrival is added, and an
# output delay is required before it, so the arrival is taken off. Join
# the lines that write_sdc continues first.
set source [open $raw]
set statements [split [string map [list "\\\n" " "] [read $source]] \n]
close $source
set resolved 0
set arrivals [dict create]
set late_outputs [dict create]
set lines {}
foreach line $statements {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  regsub -all { +} $line " " line
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command direction delay middle pin rest]} {
    set side [expr {[string match "*-max*" $middle] ? "max" : "min"}]
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    dict set arrivals "$pin $side" $arrival
    set number [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.4f %s %s" $command $number $middle $rest]
    if {$direction eq "output" && $side eq "max"} {
      dict lappend late_outputs $arrival $rest
    }
    incr resolved
  }
  lappend lines $line
}

# A set_max_delay -ignore_clock_latency from an input ignores the reference
# pin's arrival at the output that it reaches, as clock latency, while the
# resolved output delay holds it. Give those paths a bound as much smaller,
# so that they keep the project's required time.
set bounded {}
foreach line $lines {
  lappend bounded $line
  if {[string match "* -to *" $line] || ![regexp {^set_max_delay -ignore_clock_latency -from (.*get_ports.*) ([\d.]+)$} $line -> from limit]} {
    continue
  }
  dict for {arrival outputs} $late_outputs {
    lappend bounded [format "set_max_delay -ignore_clock_latency -from %s -to \[list %s\] %.4f" \
      $from [join $outputs " "] [expr {$limit - $arrival}]]
  }
}

set sdc [open $handoff_dir/$name.sdc w]
puts $sdc "# $level constraints, $mode mode, $corner corner"
puts $sdc "# Written by flow/handoff_sdc.tcl from build/flow/$level/9_final.odb and its"
puts $sdc "# extracted wires: constraints/$level/$mode.sdc as read, with every port"
puts $sdc "# budget that counts from the mean clock arrival resolved to a number at"
puts $sdc "# this corner. Times in ps, capacitance in fF."
puts $sdc [join $bounded \n]
close $sdc
dict for {key arrival} $arrivals {
  puts "reference [lindex $key 0], $corner [lindex $key 1] arrival [format %.1f $arrival] ps"
}
puts "$name: $resolved port delays resolved, [expr {[llength $bounded] - [llength $lines]}] reset bounds added, written to $handoff_dir/$name.sdc"
