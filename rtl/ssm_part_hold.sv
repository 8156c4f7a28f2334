// Clock-gated register

module ssm_part_hold #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  ssm_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
