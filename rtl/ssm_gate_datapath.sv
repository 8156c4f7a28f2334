// Output gate sum

module ssm_gate_datapath (
  input  logic        clk,
  input  logic [31:0] y,
  input  logic [31:0] d,
  input  logic [15:0] x,
  output logic [31:0] total
);

  import ssm_pkg::*;

  localparam int HOLD = SILU_LAT - FP_MUL_LAT - FP_ADD_LAT;

  // Scale the skip input
  logic [31:0] skip;

  ssm_fp_mul_narrow_compact u_skip (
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
  logic [31:0] sum;

  ssm_fp_add_compact u_add (
    .clk(clk),
    .a(y_delay[FP_MUL_LAT-1]),
    .b(skip),
    .sum(sum)
  );

  // Hold the sum until silu(z) is ready in the shared unit
  logic [31:0] sum_delay [HOLD];

  always_ff @(posedge clk) begin
    sum_delay[0] <= sum;
    for (int i = 1; i < HOLD; i++) begin
      sum_delay[i] <= sum_delay[i-1];
    end
  end

  assign total = sum_delay[HOLD-1];

endmodule
