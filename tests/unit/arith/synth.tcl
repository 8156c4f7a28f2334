# Arithmetic unit synthesis

set top $::env(UNIT_TOP)
set lib_dir $::env(UNIT_LIB_DIR)
set out_dir $::env(UNIT_OUT_DIR)

yosys read_slang {*}$::env(UNIT_SOURCES) --top $top
yosys synth -flatten -top $top

# Map flip-flops, named after the registers they hold
yosys rename -wire -suffix _reg t:\$_DFF_*
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys dfflibmap -liberty $seq_lib -dont_use DFFHQx4*

# Map logic to RVT and LVT cells
set lib_args {}
foreach lib [lsort [glob $lib_dir/*.lib]] {
  if {$lib ne $seq_lib} {
    lappend lib_args -liberty $lib
  }
}
set dont_use {*x1p*_ASAP7* SDF* ICG*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Let ABC buffer and size against a typical driver and load
set constraints [open $out_dir/$top.abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
yosys abc -D 750 -constr $out_dir/$top.abc.constr {*}$lib_args {*}$dont_use_args
yosys opt_clean -purge


yosys tee -o $out_dir/$top.stat stat -liberty $seq_lib {*}$lib_args
yosys write_verilog -noattr $out_dir/$top.v
