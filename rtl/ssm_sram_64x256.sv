// fakeram7_64x256 wrapper

module ssm_sram_64x256 #(
  parameter bit OWN_WDATA = 1'b1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              ce,
  input  logic              we,
  input  logic [5:0]        addr,
  input  logic [255:0]      wdata,
  output logic [255:0]      rdata,
  output logic [255:0]      held_wdata,
  input  logic [255:0]      shared_wdata,
  input  logic              mbist_mode,
  input  ssm_pkg::bist_op_t bist,
  output logic              bist_fail
);

  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;

  ssm_bist_collar #(
    .WIDTH(256),
    .ADDR_BITS(6)
  ) u_collar (
    .clk(clk),
    .rst(rst),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata)
  );

  // share the write-data register
  // A wrapper without its own write data drives its macro from the register of another
  // wrapper, so that two macros never written in the same cycle need only one.
  assign held_wdata = mem_wdata;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(mem_ce),
    .we_in(mem_we),
    .addr_in(mem_addr),
    .wd_in(OWN_WDATA ? mem_wdata : shared_wdata),
    .rd_out(mem_rdata)
  );

endmodule
