// Two-flop synchronizer

module ssm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages have no reset, so they keep sampling through a reset of either domain.
  logic [WIDTH-1:0] stage0;
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage0 <= d;
    stage1 <= stage0;
  end

  assign q = stage1;

endmodule
