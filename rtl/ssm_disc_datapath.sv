// Step-scaled input

module ssm_disc_datapath (
  input  logic        clk,
  input  logic [15:0] step,
  input  logic [15:0] x,
  output logic [31:0] stepx
);

  import ssm_pkg::*;

  // Multiply the widened operands
  ssm_fp_mul u_multiply (
    .clk(clk),
    .a(bf16_to_fp32(step)),
    .b(bf16_to_fp32(x)),
    .product(stepx)
  );

endmodule
