# Arithmetic unit timing at SS

set top $::env(UNIT_TOP)
set lib_dir $::env(UNIT_LIB_DIR)
set out_dir $::env(UNIT_OUT_DIR)

foreach lib [glob $lib_dir/*.lib] {
  read_liberty $lib
}
read_verilog $out_dir/$top.v
link_design $top

# Core clock
create_clock -name clk -period 1066 [get_ports clk]
set_clock_uncertainty 32 [get_clocks clk]

# Leave 100 ps for the caller's flop and operand select
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

report_checks -path_delay max -fields {slew cap} -digits 1 > $out_dir/$top.timing
report_worst_slack -max -digits 1
