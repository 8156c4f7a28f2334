# Token path size check

yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
cd $root
source flow/settings.tcl

set out_dir $::env(TOKEN_SYNTH_DIR)
file mkdir $out_dir

# read cells and macros as black boxes
set libs [corner_libs SS]
set lib_args {}
foreach lib $libs {
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
}
foreach macro $level_macros(ssm_top) {
  read_liberty -lib $lib_dir/$macro.lib
}
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# read the token path and everything below it
set sources [list rtl/ssm_pkg.sv]
foreach file [lsort [glob rtl/ssm_fp_*.sv]] {
  lappend sources $file
}
foreach name {ssm_conv_datapath ssm_gate_datapath ssm_disc_datapath
              ssm_bist_collar ssm_bist_collar_2p ssm_sram_256x128 ssm_sram_64x256 ssm_sram_256x32 ssm_sram_64x64
              ssm_params ssm_front ssm_front_bc ssm_front_silu ssm_xz_buffer ssm_disc ssm_gate ssm_token_path} {
  lappend sources rtl/$name.sv
}
read_slang -D SYNTHESIS --ignore-assertions --top ssm_token_path {*}$sources
hierarchy -check -top ssm_token_path

# synthesize as the flow does
synth -top ssm_token_path -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D 1066.66
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# report
tee -o $out_dir/ssm_token_path.stat stat {*}$lib_args
write_verilog -noattr $out_dir/ssm_token_path.v
puts "token path synthesized, statistics in $out_dir/ssm_token_path.stat"
