// Step-scaled input

module ssm_disc_datapath (
  input  logic        clk,
  input  logic [15:0] step,
  input  logic [15:0] x,
  output logic [31:0] stepx
);

  import ssm_pkg::*;

  // Multiply exactly, since both operands are BF16
  ssm_fp_mul_bf16 #(
    .LATENCY(DISC_LAT)
  ) u_multiply (
    .clk(clk),
    .a(step),
    .b(x),
    .product(stepx)
  );

endmodule
