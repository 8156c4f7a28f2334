# Top clocks and interfaces

# clocks
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Drive every input from a BUFx4, the output stage of a neighbor's flop and
# buffer, and load every output with 10 fF of neighbor flop and wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the top macros by 10%, because they have only a typical view.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# token streams, abutting matrix engine
set token_inputs [get_ports -filter "direction == input" tok_*]
set token_outputs [get_ports -filter "direction == output" tok_*]
set_input_delay {*}$core -max 430 $token_inputs
set_input_delay {*}$core -min 0 $token_inputs
set_output_delay {*}$core -max 430 $token_outputs
set_output_delay {*}$core -min 0 $token_outputs

# state ports to the L2 slice
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 530 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 530 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# register ring
set_input_delay {*}$ring -max 2250 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2250 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Test pins, given the state ports' budget. The scan ports take the
# budget of the mode (scan_budget), since they are sampled only at the
# shift clock. The last chain ends on the ring node's flip-flops, behind
# a lockup latch, so its scan_out is timed on ring_clk.
set static_test_ports [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$core -max 530 $static_test_ports
set_input_delay {*}$core -min 0 $static_test_ports
set core_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne {scan_out[39]}} {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[39]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[39]}]

# resets, each on its own clock
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Bound the core reset by one core period, without hold, because it is
# asserted asynchronously and released through a synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the ring reset by one ring period, for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Bound ring register accesses into the core by one core period, without
# hold, because they cross by request and acknowledge with held data.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the acknowledge and read data back to the ring the same way.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
