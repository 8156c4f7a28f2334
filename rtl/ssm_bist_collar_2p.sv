// Two-port memory BIST collar

module ssm_bist_collar_2p #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 6,
  parameter int SLICES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [SLICES-1:0]    wr_slices,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rdata,
  input  logic                 mbist_mode,
  input  ssm_pkg::bist_op_t    bist,
  output logic                 bist_fail,
  output logic                 mem_wen,
  output logic [ADDR_BITS-1:0] mem_waddr,
  output logic [SLICES-1:0]    mem_wslices,
  output logic [WIDTH-1:0]     mem_wdata,
  output logic                 mem_ren,
  output logic [ADDR_BITS-1:0] mem_raddr,
  input  logic [WIDTH-1:0]     mem_rdata
);

  logic                 bist_in_range;
  logic                 bist_clear;
  logic                 wr_en_q;
  logic [ADDR_BITS-1:0] wr_addr_q;
  logic [SLICES-1:0]    wr_slices_q;
  logic [WIDTH-1:0]     wr_data_q;
  logic                 rd_en_q;
  logic [ADDR_BITS-1:0] rd_addr_q;
  logic                 read_pending;
  logic                 expect_data;
  logic                 check_valid;
  logic                 check_data;
  logic [WIDTH-1:0]     read_q;
  logic                 mismatch;
  logic                 fail_q;

  // decode BIST operation
  assign bist_in_range = (bist.addr >> ADDR_BITS) == 8'd0;
  assign bist_clear = mbist_mode && bist.active && bist.clear;

  // register macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
    end else if (mbist_mode) begin
      wr_en_q <= bist.active && bist.write && bist_in_range;
      rd_en_q <= bist.active && bist.read && bist_in_range;
    end else begin
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_mode) begin
      wr_addr_q <= bist.addr[ADDR_BITS-1:0];
      wr_slices_q <= '1;
      wr_data_q <= {WIDTH{bist.data}};
      rd_addr_q <= bist.addr[ADDR_BITS-1:0];
    end else begin
      wr_addr_q <= wr_addr;
      wr_slices_q <= wr_slices;
      wr_data_q <= wr_data;
      rd_addr_q <= rd_addr;
    end
  end

  assign mem_wen = wr_en_q;
  assign mem_waddr = wr_addr_q;
  assign mem_wslices = wr_slices_q;
  assign mem_wdata = wr_data_q;
  assign mem_ren = rd_en_q;
  assign mem_raddr = rd_addr_q;

  // track the macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_pending <= rd_en_q;
      check_valid <= mbist_mode && read_pending;
    end
  end

  // delay the expected data with the read
  always_ff @(posedge clk) begin
    expect_data <= wr_data_q[0];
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
