// Output gate

module ssm_gate_datapath (
  input  logic        clk,
  input  logic [31:0] y,
  input  logic [31:0] d,
  input  logic [15:0] x,
  input  logic [31:0] gate,
  output logic [15:0] out
);

  import ssm_pkg::*;

  // Scale the skip input
  logic [31:0] skip;

  ssm_fp_mul_narrow u_skip (
    .clk(clk),
    .a(d),
    .b(x),
    .product(skip)
  );

  // Delay y to meet the skip product
  logic [31:0] y_delay [FP_MUL_LAT];

  always_ff @(posedge clk) begin
    y_delay[0] <= y;
    for (int i = 1; i < FP_MUL_LAT; i++) begin
      y_delay[i] <= y_delay[i-1];
    end
  end

  // Add the skip term
  logic [31:0] total;

  ssm_fp_add u_add (
    .clk(clk),
    .a(y_delay[FP_MUL_LAT-1]),
    .b(skip),
    .sum(total)
  );

  // Hold the sum until SiLU of z arrives
  // The shared SiLU unit returns silu(z) SILU_LAT cycles after y, d and x.
  logic [31:0] total_delay [SILU_LAT-FP_MUL_LAT-FP_ADD_LAT];

  always_ff @(posedge clk) begin
    total_delay[0] <= total;
    for (int i = 1; i < SILU_LAT - FP_MUL_LAT - FP_ADD_LAT; i++) begin
      total_delay[i] <= total_delay[i-1];
    end
  end

  // Gate
  logic [31:0] gated;

  ssm_fp_mul u_gate (
    .clk(clk),
    .a(total_delay[SILU_LAT-FP_MUL_LAT-FP_ADD_LAT-1]),
    .b(gate),
    .product(gated)
  );

  // Narrow to BF16
  always_ff @(posedge clk) begin
    out <= fp32_to_bf16(gated);
  end

endmodule
