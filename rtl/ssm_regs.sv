// Core register block

module ssm_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic        mbist_mode,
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

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_CMD = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_CTX_BASE = 16'h0004;
  localparam logic [15:0] ADDR_CTX_STRIDE = 16'h0005;
  localparam logic [15:0] ADDR_PASSES = 16'h0006;
  localparam logic [15:0] ADDR_ERROR = 16'h0007;
  localparam logic [15:0] ADDR_L2_STALE = 16'h0008;
  localparam logic [15:0] ADDR_L2_OUTSTANDING = 16'h0009;
  localparam logic [15:0] ADDR_MBIST_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h0011;
  localparam logic [31:0] ID_VALUE = 32'h55D0_0000 + 32'(ssm_pkg::LANES);

  logic        write_strobe;
  logic [1:0]  ctrl_q;
  logic [26:0] ctx_base_q;
  logic [26:0] ctx_stride_q;
  logic        flush_q;
  logic        clear_errors_q;
  logic        mbist_start_q;
  logic        error_framing_q;

  assign write_strobe = access_valid && access_write;

  // write the control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= 2'b01;
      ctx_base_q <= 27'd0;
      ctx_stride_q <= 27'h0001000;
    end else if (write_strobe) begin
      if (access_addr == ADDR_CTRL) begin
        ctrl_q <= access_wdata[1:0];
      end
      if (access_addr == ADDR_CTX_BASE) begin
        ctx_base_q <= access_wdata[31:5];
      end
      if (access_addr == ADDR_CTX_STRIDE) begin
        ctx_stride_q <= access_wdata[31:5];
      end
    end
  end

  assign ctrl_enable = ctrl_q[0];
  assign ctrl_resident = ctrl_q[1];
  assign ctx_base = {ctx_base_q, 5'd0};
  assign ctx_stride = {ctx_stride_q, 5'd0};

  // pulse the commands
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
      clear_errors_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      flush_q <= write_strobe && access_addr == ADDR_CMD && access_wdata[0];
      clear_errors_q <= write_strobe && access_addr == ADDR_CMD && access_wdata[1];
      mbist_start_q <= write_strobe && access_addr == ADDR_MBIST_CTRL && access_wdata[0] && mbist_mode;
    end
  end

  assign cmd_flush = flush_q;
  assign cmd_clear_errors = clear_errors_q;
  assign mbist_start = mbist_start_q;

  // keep the framing error
  always_ff @(posedge clk) begin
    if (rst) begin
      error_framing_q <= 1'b0;
    end else if (error_framing) begin
      error_framing_q <= 1'b1;
    end else if (write_strobe && access_addr == ADDR_CMD && access_wdata[1]) begin
      error_framing_q <= 1'b0;
    end
  end

  // select the read data
  always_comb begin
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CTRL: access_rdata = {30'd0, ctrl_q};
      ADDR_STATUS: begin
        access_rdata = {16'd0, status_resident_ctx, 4'd0, mbist_mode, status_l2_idle, status_dirty, status_busy};
      end
      ADDR_CTX_BASE: access_rdata = ctx_base;
      ADDR_CTX_STRIDE: access_rdata = ctx_stride;
      ADDR_PASSES: access_rdata = passes;
      ADDR_ERROR: access_rdata = {31'd0, error_framing_q};
      ADDR_L2_STALE: access_rdata = l2_stale_count;
      ADDR_L2_OUTSTANDING: access_rdata = {9'd0, l2_wr_outstanding, 9'd0, l2_rd_outstanding};
      ADDR_MBIST_STATUS: access_rdata = {mbist_done, mbist_running, 9'd0, mbist_fail};
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
