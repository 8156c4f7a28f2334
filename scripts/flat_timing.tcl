# Flat timing of both levels

source flow/settings.tcl

# Return an environment setting or its default.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set stage [setting STAGE 9_final]
set top_netlist [setting TOP_NETLIST build/flow/ssm_top/$stage.v]
set part_netlist [setting PART_NETLIST build/flow/ssm_part/$stage.v]
set parasitics [setting PARASITICS 1]
set top_spef [setting TOP_SPEF build/signoff/ssm_top/parasitics/$corner.spef]
set part_spef [setting PART_SPEF build/signoff/ssm_part/parasitics/$corner.spef]
set paths [setting PATHS 5]
set partitions {u_part0 u_part1 u_part2 u_part3}
set failures 0
puts "flat_timing: $mode mode at $corner, netlists $top_netlist and $part_netlist"

foreach file [concat $top_netlist $part_netlist [expr {$parasitics ? [list $top_spef $part_spef] : {}}]] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

# Read the kit at one corner. The partition's Liberty view stays out, so
# that its instances link to its netlist.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach macro $level_macros(ssm_top) {
  read_liberty $lib_dir/$macro.lib
}

# link the top with the partition's netlist inside every instance
read_verilog $part_netlist
read_verilog $top_netlist
link_design ssm_top
foreach instance $partitions {
  set inside [llength [get_cells -quiet $instance/*]]
  if {$inside == 0} {
    puts "FAIL $instance is linked as a black box"
    exit 1
  }
  puts "flat_timing: $instance holds $inside cells"
}

# Read each level's parasitics, the partition's once for every copy. The
# clock tree is then built, so the constraints propagate the clocks.
if {$parasitics} {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $part_spef
  }
  report_parasitic_annotation
  set ::clock_tree_built 1
} else {
  puts "flat_timing: no parasitics, ideal clocks"
}
read_sdc constraints/ssm_top/$mode.sdc
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# summary, setup and hold
foreach {side label} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "FLAT %s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $label $worst $total]
}

# Report the worst paths into and out of the partitions.
set inputs {}
foreach pin [get_pins -filter "direction == input" u_part*/*] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend inputs $pin
  }
}
set outputs [get_pins -filter "direction == output" u_part*/*]
puts "flat_timing: [llength $inputs] partition inputs and [llength $outputs] outputs"
foreach {side label} {max setup min hold} {
  foreach {pins way} [list $inputs "into" $outputs "out of"] {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    foreach end $ends {
      puts [format "FLAT %s %s %s %s partitions %.1f ps at %s" $mode $corner $label $way \
        [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
    report_checks -path_delay $side -through $pins -group_path_count $paths -format end
    report_checks -path_delay $side -through $pins -fields {slew capacitance fanout} -digits 1
  }
}

# Judge setup at the slow corner and hold at the fast one.
set judged [dict get {SS max FF min TT {}} $corner]
foreach side $judged {
  set worst [worst_slack -$side]
  if {$worst < 0} {
    puts [format "FAIL %s slack %.1f ps in %s mode at %s" [dict get {max setup min hold} $side] $worst $mode $corner]
    incr failures
  }
}
puts "flat_timing: $failures failures"
exit [expr {$failures > 0}]
