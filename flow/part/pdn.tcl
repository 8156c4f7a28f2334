# Partition power grid

source flow/settings.tcl
set level ssm_part
set out_dir build/flow/$level
read_db $out_dir/2_floorplan.odb

connect_supplies
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps, pins on M6
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop vias from the M4 supply bars of each macro to the M5 straps that cross it.
define_pdn_grid -name memory -voltage_domains Core -macro -cells [macro_masters] -halo {2 2 2 2}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

# check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out_dir/3_pdn.odb
puts "power grid of $level done"
