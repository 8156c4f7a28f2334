// Four-state reset check of the infrastructure blocks

module xprop_tb;

  import ssm_pkg::*;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst = 1'b1;
  logic        ring_rst_n = 1'b0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  logic        ctrl_enable;
  logic        ctrl_resident;
  logic        cmd_flush;
  logic        cmd_clear_errors;
  logic [31:0] ctx_base;
  logic [31:0] ctx_stride;
  logic        mbist_start;
  bist_op_t    bist;
  logic        done;
  logic        running;
  logic [127:0] rdata_256x128;
  logic [63:0]  rdata_64x64;
  logic [1:0]   bist_fail;
  int           passed = 0;
  int           failed = 0;

  always #0.533 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  ssm_ring_regs u_ring_regs (
    .clk(clk),
    .rst(rst),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .mbist_mode(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_first(1'bx),
    .ring_in_data(32'bx),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ctrl_enable(ctrl_enable),
    .ctrl_resident(ctrl_resident),
    .cmd_flush(cmd_flush),
    .cmd_clear_errors(cmd_clear_errors),
    .ctx_base(ctx_base),
    .ctx_stride(ctx_stride),
    .mbist_start(mbist_start),
    .status_busy(1'b0),
    .status_dirty(1'b0),
    .status_l2_idle(1'b1),
    .status_resident_ctx(8'd0),
    .passes(32'd0),
    .error_framing(1'b0),
    .l2_stale_count(32'd0),
    .l2_rd_outstanding(7'd0),
    .l2_wr_outstanding(7'd0),
    .mbist_done(1'b0),
    .mbist_running(1'b0),
    .mbist_fail(21'd0)
  );

  ssm_mbist_ctrl u_mbist (
    .clk(clk),
    .rst(rst),
    .start(mbist_start),
    .bist(bist),
    .done(done),
    .running(running)
  );

  ssm_sram_256x128 u_sram_256x128 (
    .clk(clk),
    .rst(rst),
    .ce(1'b0),
    .we(1'bx),
    .addr(8'bx),
    .wdata(128'bx),
    .rdata(rdata_256x128),
    .mbist_mode(1'b0),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  ssm_sram_64x64 u_sram_64x64 (
    .clk(clk),
    .rst(rst),
    .wr_en(1'b0),
    .wr_addr(6'bx),
    .wr_slices(4'bx),
    .wr_data(64'bx),
    .rd_en(1'b0),
    .rd_addr(6'bx),
    .rdata(rdata_64x64),
    .mbist_mode(1'b0),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  task automatic check_known(input logic [63:0] value, input string what);
    if ($isunknown(value)) begin
      failed++;
      $display("  FAIL %s is unknown: %b", what, value);
    end else begin
      passed++;
    end
  endtask

  task automatic check_controls();
    check_known({63'd0, ring_out_valid}, "ring_out_valid");
    check_known({63'd0, ring_out_first}, "ring_out_first");
    check_known({62'd0, ctrl_enable, ctrl_resident}, "ctrl outputs");
    check_known({61'd0, cmd_flush, cmd_clear_errors, mbist_start}, "command pulses");
    check_known({ctx_base, ctx_stride}, "context registers");
    check_known({50'd0, bist}, "bist operation");
    check_known({62'd0, done, running}, "mbist status");
    check_known({62'd0, bist_fail}, "bist_fail");
  endtask

  initial begin
    // hold both resets for 25 ns, then check every control output
    $display("xprop_tb: both resets");
    #25;
    check_controls();
    @(posedge clk);
    rst <= 1'b0;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (20) @(negedge clk);
    $display("xprop_tb: after release");
    check_controls();

    $display("xprop_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
