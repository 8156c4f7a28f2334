// FP32 by BF16 multiplier

module ssm_fp_mul_narrow (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // Decode operands
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [7:0]  b_significand;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[14:7] == 8'h00;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[14:7] == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[6:0] != 7'd0;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[6:0]};

  // Form the significand product in two rows
  logic [31:0] sum_row;
  logic [31:0] carry_row;

  ssm_fp_int_mul #(.A_WIDTH(24), .B_WIDTH(8)) u_rows (
    .a(a_significand),
    .b(b_significand),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  // Stage 1 registers
  logic [31:0] sum_row_1;
  logic [31:0] carry_row_1;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        nan_1;
  logic        infinite_1;
  logic        zero_1;

  always_ff @(posedge clk) begin
    sum_row_1 <= sum_row;
    carry_row_1 <= carry_row;
    exponent_1 <= {2'b00, a[30:23]} + {2'b00, b[14:7]} - 10'd127;
    sign_1 <= a[31] ^ b[15];
    nan_1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    infinite_1 <= a_special || b_special;
    zero_1 <= a_zero || b_zero;
  end

  // Add the two rows
  logic [31:0] full_product;

  ssm_fp_prefix_add #(.WIDTH(32)) u_product_add (
    .a(sum_row_1),
    .b(carry_row_1),
    .carry_in(1'b0),
    .sum(full_product),
    .carry_out()
  );

  // Compare the exponent with the range limits while the rows are added
  logic below_one;
  logic below_zero;
  logic below_minus_one;
  logic above_254;
  logic above_253;
  logic above_252;

  assign below_one = exponent_1[9] || exponent_1 == 10'd0;
  assign below_zero = exponent_1[9];
  assign below_minus_one = exponent_1[9] && exponent_1 != 10'h3FF;
  assign above_254 = !exponent_1[9] && exponent_1[8:0] > 9'd254;
  assign above_253 = !exponent_1[9] && exponent_1[8:0] > 9'd253;
  assign above_252 = !exponent_1[9] && exponent_1[8:0] > 9'd252;

  logic [7:0] exponent_plus_one;
  logic [7:0] exponent_plus_two;

  assign exponent_plus_one = exponent_1[7:0] + 8'd1;
  assign exponent_plus_two = exponent_1[7:0] + 8'd2;

  // Normalize by at most one place
  logic [23:0] significand_norm;
  logic        guard_norm;
  logic        sticky_norm;

  always_comb begin
    if (full_product[31]) begin
      significand_norm = full_product[31:8];
      guard_norm = full_product[7];
      sticky_norm = full_product[6:0] != 7'd0;
    end else begin
      significand_norm = full_product[30:7];
      guard_norm = full_product[6];
      sticky_norm = full_product[5:0] != 6'd0;
    end
  end

  // Stage 2 registers
  logic [23:0] significand_2;
  logic        round_up_2;
  logic [7:0]  exponent_2;
  logic [7:0]  exponent_next_2;
  logic        underflow_2;
  logic        underflow_next_2;
  logic        overflow_2;
  logic        overflow_next_2;
  logic        sign_2;
  logic        nan_2;
  logic        infinite_2;
  logic        zero_2;

  // Keep the range checks for both outcomes of the rounding
  always_ff @(posedge clk) begin
    significand_2 <= significand_norm;
    round_up_2 <= guard_norm && (sticky_norm || significand_norm[0]);
    exponent_2 <= full_product[31] ? exponent_plus_one : exponent_1[7:0];
    exponent_next_2 <= full_product[31] ? exponent_plus_two : exponent_plus_one;
    underflow_2 <= full_product[31] ? below_zero : below_one;
    underflow_next_2 <= full_product[31] ? below_minus_one : below_zero;
    overflow_2 <= full_product[31] ? above_253 : above_254;
    overflow_next_2 <= full_product[31] ? above_252 : above_253;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    zero_2 <= zero_1;
  end

  // Round to nearest even
  logic [23:0] significand_up;
  logic        significand_full;
  logic [23:0] significand_round;
  logic        round_carry;
  logic        underflow;
  logic        overflow;

  // Increment unconditionally so that the late round decision is only a select
  ssm_fp_prefix_add #(.WIDTH(24)) u_round_add (
    .a(significand_2),
    .b(24'd0),
    .carry_in(1'b1),
    .sum(significand_up),
    .carry_out(significand_full)
  );

  assign significand_round = round_up_2 ? significand_up : significand_2;
  assign round_carry = round_up_2 && significand_full;
  assign underflow = round_carry ? underflow_next_2 : underflow_2;
  assign overflow = round_carry ? overflow_next_2 : overflow_2;

  // Select the result
  always_ff @(posedge clk) begin
    if (nan_2) begin
      product <= 32'h7FC00000;
    end else if (infinite_2) begin
      product <= {sign_2, 8'hFF, 23'd0};
    end else if (zero_2 || underflow) begin
      product <= {sign_2, 31'd0};
    end else if (overflow) begin
      product <= {sign_2, 8'hFF, 23'd0};
    end else begin
      product <= {sign_2, round_carry ? exponent_next_2 : exponent_2, significand_round[22:0]};
    end
  end

endmodule
