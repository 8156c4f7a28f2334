# Kit and corner settings

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/flow/kit
set part_dir build/flow/ssm_part

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# macros of each level
set level_macros(ssm_part) {fakeram_256x128}
set level_macros(ssm_top) {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64}

# Low and regular Vt only. SLVT stays out until a path needs it, because the
# resizer would otherwise swap freely past the specification's 25% share.
set vt_flavors {L R}
set site_width 0.054
set row_height 0.270

set tap_cell TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
# Keep the RTL's own clock gates as they are, and map no flop without a
# scan twin. Scan flops come in by swap after synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*}
set synth_dont_use_cells [concat $dont_use_cells {SDF*}]

# Return the Liberty files of one corner (SS, TT or FF).
proc corner_libs {corner} {
  global lib_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    set suffix [dict get {L LVT R RVT} $vt]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${suffix}_${corner}_nldm_$release.lib
    }
  }
  return $libs
}

# Read the physical views of a level.
proc read_kit_lefs {level} {
  global tech_lef cell_lefs kit_dir level_macros part_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $level_macros($level) {
    read_lef $kit_dir/lef/$macro.lef
  }
  # The top reads the routed partition's abstract from the floorplan on.
  # Run top-r4 was routed against the placed abstract, which lacks the
  # partition's wires, and LVS found shorts at the partitions' edges.
  if {$level eq "ssm_top"} {
    read_lef $part_dir/final/ssm_part.lef
  }
}

# Read the timing views of a level at one corner.
proc read_kit_libs {level corner} {
  global lib_dir level_macros part_dir kit_dir
  source $kit_dir/liberty_suppressions.tcl
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach macro $level_macros($level) {
    read_liberty $lib_dir/$macro.lib
  }
  if {$level eq "ssm_top"} {
    read_liberty $part_dir/final/ssm_part_$corner.lib
  }
}

# Read an SDC and stop on any warning, such as a name that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages line]} {
    error "constraint problem in $file: $line"
  }
}

# Fail the stage with a message.
proc stop_flow {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# routing layers of each level
set signal_layers(ssm_part) M2-M6
set clock_layers(ssm_part) M4-M6
set signal_layers(ssm_top) M2-M7
set clock_layers(ssm_top) M4-M7

# Set wire parasitics and routing layers for a level.
proc set_level_layers {level} {
  global kit_dir signal_layers clock_layers
  source $kit_dir/setRC.tcl
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
}

# Tie every supply pin to VDD or VSS.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Return the masters of a level's macros, found in the placed design.
proc macro_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [[$inst getMaster] getName]
    }
  }
  return [lsort -unique $names]
}

# Block placement in a halo around every macro, so that global placement
# keeps out of it too, not only the rows that tapcell cuts.
proc add_halo_blockages {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [expr {round($halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $reach)}] [expr {max([$core yMin], [$box yMin] - $reach)}] \
      [expr {min([$core xMax], [$box xMax] + $reach)}] [expr {min([$core yMax], [$box yMax] + $reach)}]
  }
}

# Read the Liberty of several corners into one session, one scene each.
# The top takes the partition's routed views here, because these sessions
# start at the clock tree.
proc read_corner_libs {level corners} {
  global lib_dir level_macros part_dir kit_dir
  define_corners {*}$corners
  source $kit_dir/liberty_suppressions.tcl
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $level_macros($level) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {$level eq "ssm_top"} {
      read_liberty -corner $corner $part_dir/final/ssm_part_$corner.lib
    }
  }
}

# Print the worst setup and hold slack of every corner.
proc report_corner_slack {stage} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts "$stage $name setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  }
}

# Let the scan enable and the test mode switch in the flow's sessions from
# the clock tree on, so that their nets get buffer trees. Every mode holds
# them constant, which would leave them unbuffered (5,531 scan enables in
# the partition, and the clock gates' test enables, 520 ps of slew at 49
# gates in run part-r2). Their paths count only in test, so the functional
# sessions leave them untimed. Placement keeps the scan enable whole,
# because the chains are stitched on it. At the top, mbist_mode crosses the
# strip to the four partitions: held constant, its net got no wire in the
# placement estimate, so no repair saw it (run top-r4: one port buffer drove
# it across 700 um at 2.9 ns of slew).
proc free_scan_enable {} {
  set ports {scan_en test_mode}
  if {$::env(LEVEL) eq "ssm_top"} {
    lappend ports mbist_mode
  }
  foreach port $ports {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
}
