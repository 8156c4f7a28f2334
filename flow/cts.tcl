# Clock tree

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# read the placed design, with its chains once they are stitched
if {[file exists $out_dir/5_3_scan.odb]} {
  read_db $out_dir/5_3_scan.odb
} else {
  read_db $out_dir/5_2_place.odb
}
read_corner_libs $level {SS FF}
read_constraints constraints/$level/func.sdc
free_scan_enable
set_level_layers $level
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the ports that stitching joined to the chains after placement.
source flow/port_buffers.tcl
buffer_direct_ports cts

# Estimate the tree on M5, because the kit's clock wire value (51 ohm/um)
# is far above the 19 ohm/um of the layers that the tree really uses.
set_wire_rc -clock -layer M5

# Take the memories off the clock before the tree is built. The builder
# would otherwise give them a macro tree of their own, clocked well ahead
# of the registers, and each would need hold buffers on every input.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $level_macros($level)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend memory_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "took [expr {[llength $memory_clocks] / 2}] memory clock pins off the tree"

# At the top, take the partitions' clock pins off the tree too. The builder
# takes each pin as one sink, clocked with the top's flip-flops, so the far
# partitions' port flip-flops came 84 ps after the band's and the near ones
# early (run top-r4). Each pin gets a trunk of its own after the tree.
set partitions {}
if {$level eq "ssm_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ssm_part"} {
      lappend partitions $inst
      [$inst findITerm clk] disconnect
    }
  }
  puts "took [llength $partitions] partition clock pins off the tree"
}

# Swap the clock gates of the partition's port flip-flops to low Vt. A
# gated branch is one gate deeper than a free one, and the gated port
# flip-flops came 35 ps after the free ones (run part-r7). Sign-off holds
# every register on a port path within 53.3 ps of the mean arrival of all
# registers, which the gated port flip-flops missed by 2.2 ps once the free
# ones were delayed (run part-r8). Swapping every gate moved the mean with
# them and missed by 2.4 ps (run part-r9), so only these gates are swapped.
if {$level eq "ssm_part"} {
  source flow/clock_insertion.tcl
  set port_names [flow_port_registers]
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set feeds_port 0
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $port_names [[$iterm getInst] getName]] >= 0} {
        set feeds_port 1
        break
      }
    }
    if {$feeds_port} {
      replace_cell [get_cells [$inst getName]] ICGx1_ASAP7_75t_L
      incr gates
    }
  }
  puts "$gates clock gates of port flip-flops swapped to low Vt"
}

# Build the register tree without obstruction awareness. With it, branch
# buffers were pushed out beside the macros, far from their leaves, and the
# interface strip's registers came 60 ps after the mean. Leaf clusters span
# at most 20 um: with the default of 50, a BUFx8 leaf of 15 flip-flops
# spread over 26 um gave 70.9 ps of clock slew at TT against the
# specification's 60 (run top-r4).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 20 \
  -no_obstruction_aware -repair_clock_nets -dont_use_dummy_load

# Hang each memory on the nearest leaf net of its own clock, one that drives
# registers without a clock gate between.
set memory_index 0
foreach {iterm root} $memory_clocks {
  set leaves {}
  set queue [list [$block findNet $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set master [[$sink getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$sink getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  set pin [$iterm getBBox]
  set best ""
  set best_distance inf
  foreach net $leaves {
    set driver [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$driver xMin] + [$driver xMax] - [$pin xMin] - [$pin xMax]) / 2 \
      + abs([$driver yMin] + [$driver yMax] - [$pin yMin] - [$pin yMax]) / 2}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Give the memory a leaf buffer of its own, beside the nearest leaf's
  # and fed from the same net, at the clock pin. Hung on the leaf itself,
  # a memory pin far below a 26-flop leaf took its clock slew to 77.6 ps
  # at TT against 60 (run part-r6).
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_memory_$memory_index]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_memory_$memory_index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  puts "[[$iterm getInst] getName] clocked by [$buffer getName] from [$feed getName], beside [$leaf_driver getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr memory_index
}
connect_supplies

# Drive each partition's clock pin from the clock port by a trunk of its own
# along the band, and add delay in front of the pin until the partition's
# port flip-flops (mean from its view) land on the mean of the top's
# flip-flops across its pins.
if {$level eq "ssm_top"} {
  source flow/clock_trunks.tcl
  build_partition_trunks $partitions
}

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the built tree.
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "tree built"

# Delay the early port flip-flops of the partition. The flip-flops behind a
# clock gate come one gate later than the free ones, and the tree builder
# balances the two coarsely: run part-r7's port flip-flops spread over 67 ps
# at SS (106 gated ones 35 ps after the rest), which alone breaks the skew
# limit across the partition's pins. Each round gives the early port
# flip-flops of one leaf net a buffer of their own. A buffer adds 30 to
# 40 ps, so only flip-flops more than 30 ps ahead of the late group get
# one, and none lands far after it.
if {$level eq "ssm_part"} {
  source flow/clock_insertion.tcl
  set port_registers [flow_port_registers]
  set port_buffers 0
  foreach round {1 2 3} {
    set arrivals [dict create]
    foreach name $port_registers {
      dict set arrivals $name [flow_clock_arrival $name/CLK]
    }
    set sorted [lsort -real [dict values $arrivals]]
    if {$round == 1} {
      set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
    }
    puts [format "port flip-flops, round %d: %.1f to %.1f ps, target %.1f ps" \
      $round [lindex $sorted 0] [lindex $sorted end] $target]
    set early [dict create]
    dict for {name arrival} $arrivals {
      if {$arrival < $target - 30.0} {
        set inst [$block findInst $name]
        dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {net_name insts} $early {
      set x 0
      set y 0
      foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set count [llength $insts]
      set location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
      set cell [expr {$count > 8 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      set pins [lmap inst $insts {get_pins [$inst getName]/CLK}]
      insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins -location $location \
        -buffer_name clkbuf_port_$port_buffers -net_name clknet_port_$port_buffers
      [[[lindex $insts 0] findITerm CLK] getNet] setSigType CLOCK
      incr port_buffers
    }
    estimate_parasitics -placement
  }
  puts "$port_buffers leaf buffers delay early port flip-flops"
}

# Buffer the freed test nets, and any other net over its slew or
# capacitance limit, before the router sees them. Left whole, the top's
# scan enable (11,000 loads) drove one gcell edge of the global router past
# its usage counter (GRT-0229, usage 65535).
repair_design -slew_margin 20 -cap_margin 20

# Legalize the tree and repair buffers. At the top, repair puts wire
# buffers along long nets' Steiner trees, some over the partitions, which
# have no rows, so they may move as far as the band.
detailed_placement -max_displacement {160 110}
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both. The hold margin
# covers the routed parasitics and the few picoseconds that flat timing
# at the top takes from a block.
repair_timing -setup -setup_margin 10 -repair_tns 100

# Free the HB delay cells for hold repair. An input port needs about 50 ps
# at the fast corner, which took six BUFx2 and, once legalized, cost 70 ps
# of setup at the slow corner. One HB4 does most of it in one site. The
# setup margin keeps room for the wire that legalizing adds.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[llength $hold_cells] == 0} {
  stop_flow "no delay cells in the libraries"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 30 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Top up with the smallest delay cell only, because a second HB4 on an
# input port breaks its setup.
set_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 10 -repair_tns 100

# legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# report the tree and the slack of each corner
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $report_dir/cts_skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/cts_hold.rpt
report_clock_skew -setup -digits 1
report_corner_slack "after repair"
report_design_area
write_db $out_dir/6_cts.odb
puts "clock tree of $level done"
