# Clock arrival at the partition's port flip-flops against the slew at its
# clock pin
#
# The partition's view (.clock, written by flow/abstract.tcl) gives the
# mean late arrival at its port flip-flops for an ideal edge at the clock
# pin. At the top a trunk buffer drives that pin, and a weak one slows the
# partition's own tree. This stage writes the mean arrival at the port
# flip-flops, the middle of the early and the late one, for a range of
# slews at the pin, one corner a session; the top's ECO reads it when it
# realigns the trunks (flow/trunk_realign.tcl). A second table (.registers)
# gives the mean arrival at all the partition's registers on clk against
# the same slews.

source flow/settings.tcl
set level ssm_part
set corner $::env(CORNER)
set out_dir build/flow/$level
set view_dir $out_dir/final

set ::timing_view 1
read_db $out_dir/9_final.odb
read_kit_libs $level $corner
set_level_layers $level
read_spef $out_dir/9_final.spef
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/9_final.spef

source flow/clock_insertion.tcl
set registers [flow_port_registers]
set clock_port [get_ports clk]
file mkdir $view_dir
set out [open $view_dir/${level}_$corner.slew w]
puts $out "# Mean clock arrival (middle of early and late) at the [llength $registers] port flip-flops of $level, $corner corner,"
puts $out "# from its clock pin, against the input slew at that pin (ps)"
puts $out "# written by flow/clock_slew.tcl from the routed database and its extracted wires"
set register_rows {}
set register_count ""
foreach slew {0 10 20 30 40 50 60 80 100} {
  set_input_transition $slew $clock_port
  set sum 0.0
  foreach name $registers {
    set pin [get_pins $name/CLK]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      stop_flow "no clock arrival at $name/CLK"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  set mean [expr {$sum / [llength $registers]}]
  puts $out [format "%d %.2f" $slew $mean]
  puts [format "%s: slew %3d ps at clk, port flip-flops' mean clock arrival %.1f ps" $corner $slew $mean]

  # every register on clk, as sign-off's mean arrival takes them
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $found clk]} {
    stop_flow "no register latency on clk"
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $found clk] {
    if {[dict size $corners] != 1} {
      stop_flow "[sta::get_full_name $pin]: latencies at [dict size $corners] corners, not one"
    }
    set sum [expr {$sum + [lindex [dict values $corners] 0]}]
    incr count
  }
  if {$register_count ne "" && $count != $register_count} {
    stop_flow "register count changed with the slew: $register_count and $count"
  }
  set register_count $count
  lappend register_rows [format "%d %.2f" $slew [expr {$sum / $count * 1e12}]]
  puts [format "%s: slew %3d ps at clk, mean clock arrival of all %d registers %.1f ps" $corner $slew $count [expr {$sum / $count * 1e12}]]
}
close $out

# The mean arrival at all the partition's registers on clk against the
# slew at its pin, which the top's ECO counts the mean of both levels with
# (flow/port_reference.tcl).
set out [open $view_dir/${level}_$corner.registers w]
puts $out "# Mean clock arrival (middle of early and late) at the registers of $level on clk, $corner corner,"
puts $out "# from its clock pin, against the input slew at that pin (ps), after their count"
puts $out "# written by flow/clock_slew.tcl from the routed database and its extracted wires"
puts $out "registers $register_count"
foreach row $register_rows {
  puts $out $row
}
close $out
