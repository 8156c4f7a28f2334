// B and C buffer

module ssm_front_bc
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        out_valid,
  input  logic        out_set,
  input  logic [6:0]  out_index,
  input  logic [15:0] out_value,
  output logic        written,
  output logic        written_set,
  input  logic        run_set,
  input  logic        bc_read,
  input  logic [5:0]  bc_n,
  output logic [15:0] b_value,
  output logic [15:0] c_value,
  input  logic        mbist_mode,
  input  bist_op_t    bist,
  output logic        bist_fail
);

  logic                   wr_en;
  logic [5:0]             wr_addr;
  logic [3:0]             wr_slices;
  logic [63:0]            wr_data;
  logic                   c_pending;
  logic                   c_set;
  logic [3:0]             c_word;
  logic                   rd_en;
  logic [5:0]             rd_addr;
  logic [63:0]            rdata;
  logic [RAM_RD_LAT:0]    read_pipe;
  logic [RAM_RD_LAT:0][1:0] element_pipe;

  // write each channel into its slice of the word
  // A word holds four consecutive channels of B or of C, at {set, C, n[5:2]}. Each pass
  // writes the half of its own set, so the running pass reads the other half undisturbed.
  assign wr_en = out_valid;
  assign wr_addr = {out_set, out_index[6:2]};
  assign wr_slices = 4'b0001 << out_index[1:0];
  assign wr_data = {4{out_value}};

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= out_valid && out_index == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    written_set <= out_set;
  end

  // look up B, then C a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      c_pending <= 1'b0;
    end else begin
      c_pending <= bc_read;
    end
  end

  always_ff @(posedge clk) begin
    c_set <= run_set;
    c_word <= bc_n[5:2];
  end

  assign rd_en = bc_read || c_pending;
  assign rd_addr = c_pending ? {c_set, 1'b1, c_word} : {run_set, 1'b0, bc_n[5:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[RAM_RD_LAT-1:0], bc_read};
    end
  end

  always_ff @(posedge clk) begin
    element_pipe <= {element_pipe[RAM_RD_LAT-1:0], bc_n[1:0]};
  end

  always_ff @(posedge clk) begin
    if (read_pipe[RAM_RD_LAT-1]) begin
      b_value <= rdata[16*element_pipe[RAM_RD_LAT-1] +: 16];
    end
    if (read_pipe[RAM_RD_LAT]) begin
      c_value <= rdata[16*element_pipe[RAM_RD_LAT] +: 16];
    end
  end

  ssm_sram_64x64 u_bc_ram (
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
    .bist_fail(bist_fail)
  );

  // lookups at least two cycles apart
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bc_read && c_pending));
    end
  end

endmodule
