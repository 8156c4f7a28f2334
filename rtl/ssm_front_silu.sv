// Shared SiLU and gate multiplier

module ssm_front_silu
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_valid,
  input  logic [15:0] gate_z,
  input  logic [31:0] gate_total,
  input  logic        front_valid,
  input  logic [31:0] front_value,
  output logic        front_grant,
  output logic [15:0] result,
  output logic        front_result_valid
);

  localparam int LOGISTIC_LAT = SILU_LAT - FP_MUL_LAT;

  logic [31:0]           value;
  logic [31:0]           factor;
  logic [31:0]           scale;
  logic [31:0]           gate_value;
  logic [SILU_LAT-1:0]   gate_pipe;
  logic [SILU_LAT:0]     front_pipe;
  logic [31:0]           multiplier_a;
  logic [31:0]           multiplier_b;
  logic [17:0]           product;

  // give the gate every cycle it asks for
  // A gate row uses the full multiplier SILU_LAT cycles after its request, and a
  // convolution sum LOGISTIC_LAT cycles after its own, so a sum is also held back three
  // cycles after every gate request. The gate never waits, because results arrive at a
  // fixed rate, and its bursts end with each round of results.
  assign front_grant = front_valid && !gate_valid && !gate_pipe[SILU_LAT-LOGISTIC_LAT-1];
  assign value = gate_valid ? bf16_to_fp32(gate_z) : front_value;

  ssm_fp_logistic u_logistic (
    .clk(clk),
    .value(value),
    .factor(factor),
    .scale(scale)
  );

  // form silu(z) for the gate
  // The factor of a gate row is z or -0, so its low half is zero.
  ssm_fp_mul_narrow_compact u_gate_silu (
    .clk(clk),
    .a(scale),
    .b(factor[31:16]),
    .product(gate_value)
  );

  // multiply a sum by its logistic, or the gate's total by silu(z)
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_pipe <= '0;
      front_pipe <= '0;
    end else begin
      gate_pipe <= {gate_pipe[SILU_LAT-2:0], gate_valid};
      front_pipe <= {front_pipe[SILU_LAT-1:0], front_grant};
    end
  end

  assign multiplier_a = gate_pipe[SILU_LAT-1] ? gate_total : factor;
  assign multiplier_b = gate_pipe[SILU_LAT-1] ? gate_value : scale;

  ssm_fp_mul_silu u_multiply (
    .clk(clk),
    .a(multiplier_a),
    .b(multiplier_b),
    .product(product)
  );

  // narrow to BF16
  // The multiplier keeps fraction bits 14 to 0 as one sticky bit, which is all that
  // the rounding reads of them.
  always_ff @(posedge clk) begin
    result <= fp32_to_bf16({product, 14'd0});
  end

  assign front_result_valid = front_pipe[SILU_LAT];

endmodule
