// Convolution sum

module ssm_conv_datapath (
  input  logic        clk,
  input  logic        first,
  input  logic [15:0] bias,
  input  logic [15:0] weight,
  input  logic [15:0] value,
  output logic [31:0] sum
);

  import ssm_pkg::*;

  // Multiply one tap
  logic [31:0] product;

  ssm_fp_mul_bf16 u_multiply (
    .clk(clk),
    .a(weight),
    .b(value),
    .product(product)
  );

  // Delay the first flag to meet the first product
  // The bias comes with the product, not with the flag, because the caller still holds it
  // then and a delayed copy would cost three 16-bit registers.
  logic [FP_MUL_LAT-1:0] first_delay;

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[FP_MUL_LAT-2:0], first};
  end

  // Accumulate four interleaved channels
  // A channel's running sum leaves the adder exactly when its next product arrives,
  // because its terms are issued FP_ADD_LAT cycles apart.
  logic [31:0] addend;

  assign addend = first_delay[FP_MUL_LAT-1] ? bf16_to_fp32(bias) : sum;

  ssm_fp_add_compact u_add (
    .clk(clk),
    .a(addend),
    .b(product),
    .sum(sum)
  );

endmodule
