# Scan flop replacement

source flow/settings.tcl
set level $::env(LEVEL)
set out_dir build/flow/$level
read_db $out_dir/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# find or make the scan enable net
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

# Swap each DFFHQN for the SDFH of the same drive and Vt, keeping its name,
# so that equivalence still matches the registers. The scan input is held on
# the enable net until the chains are stitched, because an open input would
# be an untimed endpoint and the enable is a constant in every mode.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    stop_flow "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable
  [$scan_inst findITerm SI] connect $enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# count what is left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "flops without a scan twin: $plain"

connect_supplies
write_db $out_dir/4_scan.odb
puts "scan replacement of $level done"
