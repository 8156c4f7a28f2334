# Input hold from the clock reference of both levels, for the top's ECO
# and final stage
#
# The top's constraints count the port budgets from the top's register
# nearest the mean clock arrival of the top's own registers (sign-off's
# at_mean_arrival). The timing of both levels together counts them from
# the register nearest the mean of all registers on clk, and the
# partitions hold most of them. Where the top's tree clocks its registers
# after the partitions' (the band trunk lines the band up with the
# partitions' port flip-flops, which come late in the partitions' own
# trees), that reference comes earlier than the top's, and an input's hold
# path into a top flip-flop has the difference less slack across both
# levels than at the top's own sign-off.
#
# apply_port_reference models the mean of both levels at each corner from
# the top's own registers (sign-off's mean arrival, the middle of early
# and late), and for each partition the clock arrival and slew at its pin
# with the partition's register table (flow/clock_slew.tcl: the mean
# arrival at all its registers on clk against the slew at its pin). It
# then lowers the minimum input delay of every input port timed on clk by
# the difference at FF plus port_reference_guard, where the top's mean
# comes later, so that the input hold repair that follows
# (flow/input_hold.tcl) holds the input paths to both references. The
# maximum input delays, and so setup, stay as the top's constraints give
# them. Outputs lose setup by the same difference across both levels; the
# report gives their worst setup slack at SS against it.

source flow/clock_insertion.tcl
source flow/trunk_realign.tcl
set port_reference_guard 3.0
set port_hold_shift 0.0

# Return {count table} of the partition's register table at a corner: the
# count of its registers on clk, and {slew arrival} pairs in ps.
proc read_register_table {corner} {
  global part_dir
  set file $part_dir/final/ssm_part_$corner.registers
  if {![file exists $file]} {
    stop_flow "no $file: write the partition's slew tables first (flow/clock_slew.tcl)"
  }
  set count ""
  set table {}
  foreach line [split [string trim [exec grep -v "^#" $file]] "\n"] {
    if {[llength $line] == 2 && [lindex $line 0] eq "registers" && [string is integer -strict [lindex $line 1]]} {
      set count [lindex $line 1]
    } elseif {[llength $line] == 2 && [string is double -strict [lindex $line 0]] \
      && [string is double -strict [lindex $line 1]]} {
      lappend table $line
    } else {
      stop_flow "unparsed line in $file: $line"
    }
  }
  if {$count eq "" || $count <= 0} {
    stop_flow "$file gives no register count"
  }
  if {[llength $table] < 2} {
    stop_flow "$file holds fewer than two slews"
  }
  return [list $count $table]
}

# The input ports whose budgets the constraints count on clk, which must
# be every input but the clocks, the resets and the ring's inputs.
proc reference_input_ports {} {
  set shifted {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {[regexp {^(tok_|l2_|scan_in\[)} $name] || $name in {test_mode scan_en mbist_mode}} {
      lappend shifted $port
    } elseif {$name ni {clk ring_clk rst_n ring_rst_n} && ![string match ring_in_* $name]} {
      stop_flow "input port $name is in no budget group of the top's constraints"
    }
  }
  return $shifted
}

# Lower the minimum input delay of those ports by the shift, against the
# reference that the constraints name (their variable core).
proc shift_input_hold_budgets {} {
  global port_hold_shift
  if {![info exists ::core]} {
    stop_flow "the constraints did not set the core reference"
  }
  set_input_delay {*}$::core -min [expr {-$port_hold_shift}] [reference_input_ports]
}

# Worst setup slack at SS of the paths to the output ports on clk, ps.
proc output_setup_worst {} {
  set ports {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    if {[regexp {^(tok_|l2_|scan_out\[)} $name] && $name ne "scan_out\[39\]"} {
      lappend ports $port
    }
  }
  set ends [find_timing_paths -path_delay max -scenes SS -to $ports -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    stop_flow "no setup path to an output port"
  }
  return [get_property [lindex $ends 0] slack]
}

# Model the mean of both levels, set the shift and apply it; the figures go
# to the report (appended, one block a call).
proc apply_port_reference {partitions report} {
  global port_hold_shift port_reference_guard realign_corners
  worst_slack -max
  lassign [::clock_arrival::measure clk] name pins means
  set top_count [dict size $pins]
  if {$top_count == 0} {
    stop_flow "no top register on clk"
  }
  set out [open $report a]
  puts $out "Clock reference of the top's registers and of both levels, middle of early and late arrival (ps)"
  set lines {}
  set shifts {}
  foreach corner $realign_corners {
    if {![dict exists $means $corner]} {
      stop_flow "no mean clk arrival at $corner"
    }
    lassign [read_register_table $corner] part_count table
    set top_mean [expr {[dict get $means $corner] * 1e12}]
    set sum [expr {$top_count * $top_mean}]
    set parts {}
    foreach inst $partitions {
      set inst_name [$inst getName]
      set arrivals [corner_clock_arrivals $inst_name/clk]
      if {![dict exists $arrivals $corner]} {
        stop_flow "no clk arrival at $inst_name/clk at $corner"
      }
      set slew [corner_slew $inst_name/clk $corner]
      set mean [expr {[dict get $arrivals $corner] + [slew_table_value $table $slew]}]
      set sum [expr {$sum + $part_count * $mean}]
      lappend parts [format "%s %.1f" $inst_name $mean]
    }
    set both [expr {$sum / ($top_count + [llength $partitions] * $part_count)}]
    dict set shifts $corner [expr {$top_mean - $both}]
    puts $out [format "%s: top %d registers, mean %.1f; partitions %d registers each, means %s; both levels %.1f; top after both by %.1f" \
      $corner $top_count $top_mean $part_count [join $parts ", "] $both [dict get $shifts $corner]]
  }
  set port_hold_shift [expr {max(0.0, [dict get $shifts FF] + $port_reference_guard)}]
  shift_input_hold_budgets
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  set outputs [output_setup_worst]
  puts $out [format "minimum input delay lowered by %.1f ps (FF difference and a %.1f ps guard); hold at FF %.1f ps; output setup at SS %.1f ps, %.1f ps against the reference of both levels" \
    $port_hold_shift $port_reference_guard $hold $outputs [expr {$outputs - [dict get $shifts SS]}]]
  close $out
  puts [exec cat $report]
}
