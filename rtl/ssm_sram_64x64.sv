// fakeregfile_64x64 wrapper

module ssm_sram_64x64 (
  input  logic              clk,
  input  logic              rst,
  input  logic              wr_en,
  input  logic [5:0]        wr_addr,
  input  logic [3:0]        wr_slices,
  input  logic [63:0]       wr_data,
  input  logic              rd_en,
  input  logic [5:0]        rd_addr,
  output logic [63:0]       rdata,
  input  logic              mbist_mode,
  input  ssm_pkg::bist_op_t bist,
  output logic              bist_fail
);

  logic        mem_wen;
  logic [5:0]  mem_waddr;
  logic [3:0]  mem_wslices;
  logic [63:0] mem_wmask;
  logic [63:0] mem_wdata;
  logic        mem_ren;
  logic [5:0]  mem_raddr;
  logic [63:0] mem_rdata;

  ssm_bist_collar_2p #(
    .WIDTH(64),
    .ADDR_BITS(6)
  ) u_collar (
    .clk(clk),
    .rst(rst),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_slices(wr_slices),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rdata(rdata),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail),
    .mem_wen(mem_wen),
    .mem_waddr(mem_waddr),
    .mem_wslices(mem_wslices),
    .mem_wdata(mem_wdata),
    .mem_ren(mem_ren),
    .mem_raddr(mem_raddr),
    .mem_rdata(mem_rdata)
  );

  // write the selected 16-bit slices of the word
  assign mem_wmask = {{16{mem_wslices[3]}}, {16{mem_wslices[2]}}, {16{mem_wslices[1]}}, {16{mem_wslices[0]}}};

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .wen_in(mem_wen),
    .waddr_in(mem_waddr),
    .wdata_in(mem_wdata),
    .wmask_in(mem_wmask),
    .rclk(clk),
    .ren_in(mem_ren),
    .raddr_in(mem_raddr),
    .rdata_out(mem_rdata)
  );

endmodule
