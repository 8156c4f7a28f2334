{
 "top": "ssm_part",
 "files": [
  "rtl/ssm_pkg.sv",
  "rtl/ssm_fp_prefix_add.sv",
  "rtl/ssm_fp_int_mul.sv",
  "rtl/ssm_fp_add.sv",
  "rtl/ssm_fp_mul.sv",
  "rtl/ssm_fp_mul_narrow.sv",
  "rtl/ssm_clock_gate.sv",
  "rtl/ssm_bist_collar.sv",
  "rtl/ssm_sram_256x128.sv",
  "rtl/ssm_lane.sv",
  "rtl/ssm_state_mem.sv",
  "rtl/ssm_part_fifo.sv",
  "rtl/ssm_part_hold.sv",
  "rtl/ssm_part_order.sv",
  "rtl/ssm_part_pagein.sv",
  "rtl/ssm_part_pageout.sv",
  "rtl/ssm_part_results.sv",
  "rtl/ssm_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.06666,
   "target_ns": 1.06666
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ssm_top_tb",
  "files": [
   "rtl/ssm_fp_mul_bf16.sv",
   "rtl/ssm_sync.sv",
   "rtl/ssm_reset_sync.sv",
   "rtl/ssm_bist_collar_2p.sv",
   "rtl/ssm_sram_64x256.sv",
   "rtl/ssm_sram_256x32.sv",
   "rtl/ssm_sram_64x64.sv",
   "rtl/ssm_fp_decay.sv",
   "rtl/ssm_fp_logistic.sv",
   "rtl/ssm_fp_add_compact.sv",
   "rtl/ssm_fp_mul_narrow_compact.sv",
   "rtl/ssm_fp_mul_silu.sv",
   "rtl/ssm_front_silu.sv",
   "rtl/ssm_conv_datapath.sv",
   "rtl/ssm_gate_datapath.sv",
   "rtl/ssm_disc_datapath.sv",
   "rtl/ssm_front_bc.sv",
   "rtl/ssm_front.sv",
   "rtl/ssm_xz_buffer.sv",
   "rtl/ssm_params.sv",
   "rtl/ssm_disc.sv",
   "rtl/ssm_gate.sv",
   "rtl/ssm_token_path.sv",
   "rtl/ssm_ring_node.sv",
   "rtl/ssm_ring_target.sv",
   "rtl/ssm_regs.sv",
   "rtl/ssm_ring_regs.sv",
   "rtl/ssm_mbist_ctrl.sv",
   "rtl/ssm_band_stage.sv",
   "rtl/ssm_band_bc.sv",
   "rtl/ssm_band_link.sv",
   "rtl/ssm_l2_slice.sv",
   "rtl/ssm_dma_rd.sv",
   "rtl/ssm_dma_wr.sv",
   "rtl/ssm_dma_pgin.sv",
   "rtl/ssm_dma_pgin_part.sv",
   "rtl/ssm_dma_pgout.sv",
   "rtl/ssm_seq_header.sv",
   "rtl/ssm_seq_addr.sv",
   "rtl/ssm_seq.sv",
   "rtl/ssm_top_reset.sv",
   "rtl/ssm_top.sv",
   "tb/ssm_l2_model.sv",
   "tb/ssm_ring_master.sv",
   "tb/ssm_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/workload/tok_in.hex",
   "tests/cases/workload/tok_out.hex",
   "tests/cases/workload/l2_init.hex",
   "tests/cases/workload/l2_final.hex",
   "tests/cases/workload/meta.hex",
   "tests/cases/repeat/tok_in.hex",
   "tests/cases/repeat/tok_out.hex",
   "tests/cases/repeat/l2_init.hex",
   "tests/cases/repeat/l2_final.hex",
   "tests/cases/repeat/meta.hex",
   "tests/cases/resident/tok_in.hex",
   "tests/cases/resident/tok_out.hex",
   "tests/cases/resident/l2_init.hex",
   "tests/cases/resident/l2_final.hex",
   "tests/cases/resident/meta.hex",
   "tests/cases/mode_switch/tok_in.hex",
   "tests/cases/mode_switch/tok_out.hex",
   "tests/cases/mode_switch/l2_init.hex",
   "tests/cases/mode_switch/l2_final.hex",
   "tests/cases/mode_switch/meta.hex",
   "tests/cases/numerics/tok_in.hex",
   "tests/cases/numerics/tok_out.hex",
   "tests/cases/numerics/l2_init.hex",
   "tests/cases/numerics/l2_final.hex",
   "tests/cases/numerics/meta.hex",
   "tests/cases/small/tok_in.hex",
   "tests/cases/small/tok_out.hex",
   "tests/cases/small/l2_init.hex",
   "tests/cases/small/l2_final.hex",
   "tests/cases/small/meta.hex",
   "tests/cases/flush_load/tok_in.hex",
   "tests/cases/flush_load/tok_out.hex",
   "tests/cases/flush_load/l2_init.hex",
   "tests/cases/flush_load/l2_final.hex",
   "tests/cases/flush_load/meta.hex",
   "tests/cases/flush_stream/tok_in.hex",
   "tests/cases/flush_stream/tok_out.hex",
   "tests/cases/flush_stream/l2_init.hex",
   "tests/cases/flush_stream/l2_final.hex",
   "tests/cases/flush_stream/meta.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1 +write_stall=60",
   "+test=numerics",
   "+test=outhold",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=regs",
   "+test=mbist",
   "+test=mbist_fault +ram_fault=u_part2,u_mem1.u_macro +fault_bit=9",
   "+test=resident +timeout=300000",
   "+test=mode_switch",
   "+test=mbist_fault +ram_fault=u_macro +fault_mask=1fffff"
  ],
  "instance": "dut.u_part0",
  "timescale": "1ns/1ps"
 },
 "macros": [
  "fakeram_256x128"
 ],
 "flow": {
  "config": "flow/Makefile",
  "sdc": [
   "constraints/ssm_part/func.sdc"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ssm_model.py",
 "platform": "asap7",
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}