// Page-out buffer

module ssm_part_pageout (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         push,
  input  logic [127:0] push_word,
  input  logic         credit,
  output logic         flit_valid,
  output logic [63:0]  flit
);

  import ssm_pkg::*;

  localparam int CREDIT_BITS = $clog2(TOP_PGOUT_FLITS + 1);

  logic [127:0]           head;
  logic                   empty;
  logic                   full;
  logic                   high_half;
  logic                   send;
  logic                   pop;
  logic [CREDIT_BITS-1:0] credits;

  ssm_part_fifo #(
    .WIDTH(128),
    .DEPTH(PGOUT_DEPTH / 2)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .push(push),
    .push_data(push_word),
    .pop(pop),
    .head(head),
    .empty(empty),
    .full(full)
  );

  // send a flit while a credit is held, low half first
  assign send = !empty && credits != '0;
  assign pop = send && high_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      high_half <= 1'b0;
    end else if (send) begin
      high_half <= !high_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= send;
    end
  end

  ssm_part_hold #(
    .WIDTH(64)
  ) u_flit (
    .clk(clk),
    .test_mode(test_mode),
    .enable(send),
    .d(high_half ? head[127:64] : head[63:0]),
    .q(flit)
  );

  // count the credits of the top buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(TOP_PGOUT_FLITS);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit);
    end
  end

endmodule
