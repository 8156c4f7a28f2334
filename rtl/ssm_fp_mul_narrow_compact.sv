// FP32 by BF16 multiplier with compact stages

module ssm_fp_mul_narrow_compact (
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

  // Fold zero and infinity into the exponent
  // A zero operand stands as -512 and an infinite one as +448. Both stay out of range
  // after normalizing and rounding, so the range checks give the zero and the infinity,
  // and a zero times an infinity is already NaN.
  logic [9:0] exponent;

  always_comb begin
    if (a_zero || b_zero) begin
      exponent = 10'h200;
    end else if (a_special || b_special) begin
      exponent = 10'h1C0;
    end else begin
      exponent = {2'b00, a[30:23]} + {2'b00, b[14:7]} - 10'd127;
    end
  end

  // Reduce the low six bits to a carry and a sticky bit
  // Below the guard bit the product matters only as a carry and as a sticky bit.
  logic [5:0] low_sum;
  logic       low_carry;

  ssm_fp_prefix_add #(.WIDTH(6)) u_low_add (
    .a(sum_row[5:0]),
    .b(carry_row[5:0]),
    .carry_in(1'b0),
    .sum(low_sum),
    .carry_out(low_carry)
  );

  // Stage 1 registers
  logic [31:6] sum_row_1;
  logic [31:6] carry_row_1;
  logic        low_carry_1;
  logic        low_sticky_1;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        nan_1;

  always_ff @(posedge clk) begin
    sum_row_1 <= sum_row[31:6];
    carry_row_1 <= carry_row[31:6];
    low_carry_1 <= low_carry;
    low_sticky_1 <= low_sum != 6'd0;
    exponent_1 <= exponent;
    sign_1 <= a[31] ^ b[15];
    nan_1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
  end

  // Add the two rows
  logic [31:6] full_product;

  ssm_fp_prefix_add #(.WIDTH(26)) u_product_add (
    .a(sum_row_1),
    .b(carry_row_1),
    .carry_in(low_carry_1),
    .sum(full_product),
    .carry_out()
  );

  // Normalize by at most one place
  logic [23:0] significand_norm;
  logic        guard_norm;
  logic        sticky_norm;
  logic [9:0]  exponent_norm;

  always_comb begin
    if (full_product[31]) begin
      significand_norm = full_product[31:8];
      guard_norm = full_product[7];
      sticky_norm = full_product[6] || low_sticky_1;
      exponent_norm = exponent_1 + 10'd1;
    end else begin
      significand_norm = full_product[30:7];
      guard_norm = full_product[6];
      sticky_norm = low_sticky_1;
      exponent_norm = exponent_1;
    end
  end

  // Stage 2 registers
  logic [23:0] significand_2;
  logic        round_up_2;
  logic [9:0]  exponent_2;
  logic        sign_2;
  logic        nan_2;

  always_ff @(posedge clk) begin
    significand_2 <= significand_norm;
    round_up_2 <= guard_norm && (sticky_norm || significand_norm[0]);
    exponent_2 <= exponent_norm;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
  end

  // Check the range for both outcomes of the rounding
  logic       below_one;
  logic       below_zero;
  logic       above_254;
  logic       above_253;
  logic [7:0] exponent_next;

  assign below_one = exponent_2[9] || exponent_2 == 10'd0;
  assign below_zero = exponent_2[9];
  assign above_254 = !exponent_2[9] && exponent_2[8:0] > 9'd254;
  assign above_253 = !exponent_2[9] && exponent_2[8:0] > 9'd253;
  assign exponent_next = exponent_2[7:0] + 8'd1;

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
  assign underflow = round_carry ? below_zero : below_one;
  assign overflow = round_carry ? above_253 : above_254;

  // Select the result
  always_ff @(posedge clk) begin
    if (nan_2) begin
      product <= 32'h7FC00000;
    end else if (underflow) begin
      product <= {sign_2, 31'd0};
    end else if (overflow) begin
      product <= {sign_2, 8'hFF, 23'd0};
    end else begin
      product <= {sign_2, round_carry ? exponent_next : exponent_2[7:0], significand_round[22:0]};
    end
  end

endmodule
