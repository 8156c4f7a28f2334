// Step-scaled input

module ssm_disc_datapath (
  input  logic        clk,
  input  logic [15:0] step,
  input  logic [15:0] x,
  output logic [31:0] stepx
);

  // Multiply exactly, since both operands are BF16
  ssm_fp_mul_bf16 u_multiply (
    .clk(clk),
    .a(step),
    .b(x),
    .product(stepx)
  );

endmodule
