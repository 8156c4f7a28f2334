# Clock arrival at the flip-flops on either side of the partitions' pins
#
# The partition's view gives the mean clock arrival at its port flip-flops
# (those that a pin reaches through buffers and inverters), counted from
# its clock pin. The top's tree drives each partition's clock pin so that
# this mean lands on the mean arrival at the top's flip-flops across those
# pins (the band's). Both sides sort flip-flops the same way.

# Return whether an instance is a buffer, an inverter or a delay cell.
# Inverters count, because the kit's flip-flops have only a QN output.
proc flow_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Return whether an instance is a flip-flop.
proc flow_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Return the flip-flops whose D input a net reaches through repeaters.
proc flow_register_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[flow_is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flow_register_loads [$output getNet]]
        }
      }
    } elseif {[flow_is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Return the flip-flop that drives a net through repeaters, if any.
proc flow_register_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[flow_is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [flow_register_driver [$input getNet]]
        }
      }
    } elseif {[flow_is_register $inst]} {
      return [list [$inst getName]]
    }
  }
  return {}
}

# Return the partition's port flip-flops, from its own ports.
proc flow_port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found {*}[flow_register_loads $net]
    } else {
      lappend found {*}[flow_register_driver $net]
    }
  }
  return [lsort -unique $found]
}

# Return the top's flip-flops across the pins of the given partitions.
proc flow_band_registers {partitions} {
  set found {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend found {*}[flow_register_driver $net]
      } else {
        lappend found {*}[flow_register_loads $net]
      }
    }
  }
  return [lsort -unique $found]
}

# Return the late rising clock arrival at a pin, in ps. With the slow and
# the fast corner loaded, this is the slow corner's.
proc flow_clock_arrival {pin_name} {
  set late [get_property [get_pins $pin_name] arrival_max_rise]
  if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
    stop_flow "no clock arrival at $pin_name"
  }
  return $late
}

# Return the count, mean, least and greatest clock arrival at the clock
# pins of the named flip-flops.
proc flow_register_arrivals {registers} {
  if {[llength $registers] == 0} {
    stop_flow "no flip-flops to take the clock arrival of"
  }
  set values [lmap name $registers {flow_clock_arrival $name/CLK}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
