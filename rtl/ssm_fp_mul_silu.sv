// FP32 multiplier for the SiLU output

module ssm_fp_mul_silu (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [17:0] product
);

  localparam int LEVELS = 7;

  // Count the rows left after a number of 3:2 levels
  function automatic int row_count(input int level);
    int count;
    count = 24;
    for (int step = 0; step < level; step++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  // Decode operands
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // Fold zero and infinity into the exponent
  // A zero operand stands as -512 and an infinite one as +448. Both stay out of range
  // after normalizing and rounding, so the range checks give the zero and the infinity,
  // and a zero times an infinity is already NaN.
  logic       nan_result;
  logic [9:0] exponent;

  assign nan_result = a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);

  always_comb begin
    if (a_zero || b_zero) begin
      exponent = 10'h200;
    end else if (a_special || b_special) begin
      exponent = 10'h1C0;
    end else begin
      exponent = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    end
  end

  // Form partial products
  logic [47:0] tree [LEVELS+1][24];

  for (genvar row = 0; row < 24; row++) begin : partial
    assign tree[0][row] = b_significand[row] ? {24'd0, a_significand} << row : 48'd0;
  end

  // Reduce to two rows with 3:2 compressors
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = row_count(level);
    localparam int GROUPS = COUNT / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end
  end

  // Stage 1 registers
  logic [47:0] sum_row;
  logic [47:0] carry_row;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        nan_1;

  always_ff @(posedge clk) begin
    sum_row <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
    exponent_1 <= exponent;
    sign_1 <= a[31] ^ b[31];
    nan_1 <= nan_result;
  end

  // Add the two rows
  logic [47:0] full_product;

  ssm_fp_prefix_add #(.WIDTH(48)) u_product_add (
    .a(sum_row),
    .b(carry_row),
    .carry_in(1'b0),
    .sum(full_product),
    .carry_out()
  );

  // Normalize by at most one place
  logic [23:0] significand_norm;
  logic        guard_norm;
  logic        sticky_norm;
  logic [9:0]  exponent_norm;

  always_comb begin
    if (full_product[47]) begin
      significand_norm = full_product[47:24];
      guard_norm = full_product[23];
      sticky_norm = full_product[22:0] != 23'd0;
      exponent_norm = exponent_1 + 10'd1;
    end else begin
      significand_norm = full_product[46:23];
      guard_norm = full_product[22];
      sticky_norm = full_product[21:0] != 22'd0;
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
  logic        sticky_round;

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

  // Keep the bits that narrowing to BF16 reads
  // The product is only narrowed, so fraction bits 14 to 0 are kept as one sticky bit.
  // It is taken before the increment: the rounded bits are zero when the unrounded
  // ones are zero, or all ones and rounded up.
  assign sticky_round = round_up_2 ? significand_2[14:0] != 15'h7FFF : significand_2[14:0] != 15'd0;

  // Select the result as sign, exponent, fraction bits 22 to 15 and sticky
  always_ff @(posedge clk) begin
    if (nan_2) begin
      product <= {1'b0, 8'hFF, 8'h80, 1'b0};
    end else if (underflow) begin
      product <= {sign_2, 17'd0};
    end else if (overflow) begin
      product <= {sign_2, 8'hFF, 9'd0};
    end else begin
      product <= {sign_2, round_carry ? exponent_next : exponent_2[7:0], significand_round[22:15], sticky_round};
    end
  end

endmodule
