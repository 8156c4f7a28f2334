// Single-port memory BIST collar

module ssm_bist_collar #(
  parameter int WIDTH = 128,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata,
  input  logic                 mbist_mode,
  input  ssm_pkg::bist_op_t    bist,
  output logic                 bist_fail,
  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [WIDTH-1:0]     mem_wdata,
  input  logic [WIDTH-1:0]     mem_rdata
);

  logic                 bist_in_range;
  logic                 bist_access;
  logic                 bist_clear;
  logic                 ce_q;
  logic                 we_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [WIDTH-1:0]     wdata_q;
  logic                 read_pending;
  logic                 expect_data;
  logic                 check_valid;
  logic                 check_data;
  logic [WIDTH-1:0]     read_q;
  logic                 mismatch;
  logic                 fail_q;

  // decode BIST operation
  // A macro with fewer than 256 words skips the upper addresses, so its march order is kept.
  assign bist_in_range = (bist.addr >> ADDR_BITS) == 8'd0;
  assign bist_access = bist.active && (bist.read || bist.write) && bist_in_range;
  assign bist_clear = mbist_mode && bist.active && bist.clear;

  // register macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
    end else if (mbist_mode) begin
      ce_q <= bist_access;
    end else begin
      ce_q <= ce;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_mode) begin
      we_q <= bist.write;
      addr_q <= bist.addr[ADDR_BITS-1:0];
      wdata_q <= {WIDTH{bist.data}};
    end else begin
      we_q <= we;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  assign mem_ce = ce_q;
  assign mem_we = we_q;
  assign mem_addr = addr_q;
  assign mem_wdata = wdata_q;

  // track the macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_pending <= ce_q && !we_q;
      check_valid <= mbist_mode && read_pending;
    end
  end

  // delay the expected data with the read
  always_ff @(posedge clk) begin
    expect_data <= wdata_q[0];
    check_data <= expect_data;
  end

  // capture read data
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_q <= mem_rdata;
    end
  end

  assign rdata = read_q;

  // compare and keep the fail
  // Every expected word is all zeros or all ones, so an AND and an OR tree replace a full comparator.
  assign mismatch = check_data ? !(&read_q) : |read_q;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail_q <= 1'b0;
    end else if (check_valid && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
