// Ring node and register block

module ssm_ring_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        mbist_mode,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,
  output logic        ctrl_enable,
  output logic        ctrl_resident,
  output logic        cmd_flush,
  output logic        cmd_clear_errors,
  output logic [31:0] ctx_base,
  output logic [31:0] ctx_stride,
  output logic        mbist_start,
  input  logic        status_busy,
  input  logic        status_dirty,
  input  logic        status_l2_idle,
  input  logic [7:0]  status_resident_ctx,
  input  logic [31:0] passes,
  input  logic        error_framing,
  input  logic [31:0] l2_stale_count,
  input  logic [6:0]  l2_rd_outstanding,
  input  logic [6:0]  l2_wr_outstanding,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [20:0] mbist_fail
);

  logic        ring_rst_n_sync;
  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // synchronize the ring reset
  ssm_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .test_mode(test_mode),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_rst_n_sync)
  );

  // ring domain
  ssm_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst(!ring_rst_n_sync),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .core_rst(rst)
  );

  // core domain
  ssm_ring_target u_target (
    .clk(clk),
    .rst(rst),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  ssm_regs u_regs (
    .clk(clk),
    .rst(rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .mbist_mode(mbist_mode),
    .ctrl_enable(ctrl_enable),
    .ctrl_resident(ctrl_resident),
    .cmd_flush(cmd_flush),
    .cmd_clear_errors(cmd_clear_errors),
    .ctx_base(ctx_base),
    .ctx_stride(ctx_stride),
    .mbist_start(mbist_start),
    .status_busy(status_busy),
    .status_dirty(status_dirty),
    .status_l2_idle(status_l2_idle),
    .status_resident_ctx(status_resident_ctx),
    .passes(passes),
    .error_framing(error_framing),
    .l2_stale_count(l2_stale_count),
    .l2_rd_outstanding(l2_rd_outstanding),
    .l2_wr_outstanding(l2_wr_outstanding),
    .mbist_done(mbist_done),
    .mbist_running(mbist_running),
    .mbist_fail(mbist_fail)
  );

endmodule
