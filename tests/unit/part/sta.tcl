# Partition timing check at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach lib [lsort [glob $::env(PART_BUILD)/lib/*.lib]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(PART_NETLIST)
link_design ssm_part

# core clock with the specification's margins, ideal and without ports
create_clock -name clk -period 1066 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Buffer the wide selects first, because the unplaced netlist drives hundreds of loads from one gate.
set_max_fanout 16 [current_design]
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
repair_design -pre_placement

# lane accumulation loop
puts "lane accumulation loop"
report_checks -path_delay max -through [get_nets -hierarchical *previous_sum*] -fields {net fanout} -digits 0

# worst register paths of the partition
puts "worst paths"
report_checks -path_delay max -format end -group_path_count 10
report_wns
