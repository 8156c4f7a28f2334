// Convolution with SiLU

module ssm_conv_datapath (
  input  logic        clk,
  input  logic [15:0] bias,
  input  logic [15:0] w0,
  input  logic [15:0] w1,
  input  logic [15:0] w2,
  input  logic [15:0] w3,
  input  logic [15:0] u0,
  input  logic [15:0] u1,
  input  logic [15:0] u2,
  input  logic [15:0] u3,
  output logic [15:0] out
);

  import ssm_pkg::*;

  // Multiply the taps
  logic [31:0] product [4];

  ssm_fp_mul u_multiply0 (
    .clk(clk),
    .a(bf16_to_fp32(w0)),
    .b(bf16_to_fp32(u0)),
    .product(product[0])
  );

  ssm_fp_mul u_multiply1 (
    .clk(clk),
    .a(bf16_to_fp32(w1)),
    .b(bf16_to_fp32(u1)),
    .product(product[1])
  );

  ssm_fp_mul u_multiply2 (
    .clk(clk),
    .a(bf16_to_fp32(w2)),
    .b(bf16_to_fp32(u2)),
    .product(product[2])
  );

  ssm_fp_mul u_multiply3 (
    .clk(clk),
    .a(bf16_to_fp32(w3)),
    .b(bf16_to_fp32(u3)),
    .product(product[3])
  );

  // Delay the bias and the later products to meet the running sum.
  // A product of two BF16 values has at most 16 significant bits, so its low
  // eight bits are always zero and are not stored.
  logic [15:0] bias_delay [FP_MUL_LAT];
  logic [23:0] product1_delay [FP_ADD_LAT];
  logic [23:0] product2_delay [2 * FP_ADD_LAT];
  logic [23:0] product3_delay [3 * FP_ADD_LAT];

  always_ff @(posedge clk) begin
    bias_delay[0] <= bias;
    for (int i = 1; i < FP_MUL_LAT; i++) begin
      bias_delay[i] <= bias_delay[i-1];
    end
  end

  always_ff @(posedge clk) begin
    product1_delay[0] <= product[1][31:8];
    for (int i = 1; i < FP_ADD_LAT; i++) begin
      product1_delay[i] <= product1_delay[i-1];
    end
  end

  always_ff @(posedge clk) begin
    product2_delay[0] <= product[2][31:8];
    for (int i = 1; i < 2 * FP_ADD_LAT; i++) begin
      product2_delay[i] <= product2_delay[i-1];
    end
  end

  always_ff @(posedge clk) begin
    product3_delay[0] <= product[3][31:8];
    for (int i = 1; i < 3 * FP_ADD_LAT; i++) begin
      product3_delay[i] <= product3_delay[i-1];
    end
  end

  // Accumulate in tap order
  logic [31:0] partial [4];

  ssm_fp_add u_add0 (
    .clk(clk),
    .a(bf16_to_fp32(bias_delay[FP_MUL_LAT-1])),
    .b(product[0]),
    .sum(partial[0])
  );

  ssm_fp_add u_add1 (
    .clk(clk),
    .a(partial[0]),
    .b({product1_delay[FP_ADD_LAT-1], 8'd0}),
    .sum(partial[1])
  );

  ssm_fp_add u_add2 (
    .clk(clk),
    .a(partial[1]),
    .b({product2_delay[2*FP_ADD_LAT-1], 8'd0}),
    .sum(partial[2])
  );

  ssm_fp_add u_add3 (
    .clk(clk),
    .a(partial[2]),
    .b({product3_delay[3*FP_ADD_LAT-1], 8'd0}),
    .sum(partial[3])
  );

  // Apply SiLU and narrow
  logic [31:0] activated;

  ssm_silu u_silu (
    .clk(clk),
    .value(partial[3]),
    .result(activated)
  );

  always_ff @(posedge clk) begin
    out <= fp32_to_bf16(activated);
  end

endmodule
