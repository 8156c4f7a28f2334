// BF16 product in FP32

module ssm_fp_mul_bf16 #(
  parameter int LATENCY = 3
) (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // Decode operands
  logic       a_zero;
  logic       b_zero;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;
  logic [7:0] a_significand;
  logic [7:0] b_significand;

  assign a_zero = a[14:7] == 8'h00;
  assign b_zero = b[14:7] == 8'h00;
  assign a_special = a[14:7] == 8'hFF;
  assign b_special = b[14:7] == 8'hFF;
  assign a_nan = a_special && a[6:0] != 7'd0;
  assign b_nan = b_special && b[6:0] != 7'd0;
  assign a_significand = {1'b1, a[6:0]};
  assign b_significand = {1'b1, b[6:0]};

  // Form the significand product in two rows
  logic [15:0] sum_row;
  logic [15:0] carry_row;

  ssm_fp_int_mul #(.A_WIDTH(8), .B_WIDTH(8)) u_rows (
    .a(a_significand),
    .b(b_significand),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  // Fold zero and infinity into the exponent
  // A zero operand stands as -512 and an infinite one as +448. Both stay out of range
  // after the normalize step, so the range checks give the zero and the infinity, and
  // a zero times an infinity is already NaN.
  logic [9:0] exponent;

  always_comb begin
    if (a_zero || b_zero) begin
      exponent = 10'h200;
    end else if (a_special || b_special) begin
      exponent = 10'h1C0;
    end else begin
      exponent = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
    end
  end

  // Stage 1 registers
  logic [15:0] sum_row_1;
  logic [15:0] carry_row_1;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        nan_1;

  always_ff @(posedge clk) begin
    sum_row_1 <= sum_row;
    carry_row_1 <= carry_row;
    exponent_1 <= exponent;
    sign_1 <= a[15] ^ b[15];
    nan_1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
  end

  // Add the rows
  logic [15:0] full_product;

  ssm_fp_prefix_add #(.WIDTH(16)) u_product_add (
    .a(sum_row_1),
    .b(carry_row_1),
    .carry_in(1'b0),
    .sum(full_product),
    .carry_out()
  );

  // Check the range for both normalize steps while the rows are added
  logic below_one;
  logic below_zero;
  logic above_254;
  logic above_253;

  assign below_one = exponent_1[9] || exponent_1 == 10'd0;
  assign below_zero = exponent_1[9];
  assign above_254 = !exponent_1[9] && exponent_1[8:0] > 9'd254;
  assign above_253 = !exponent_1[9] && exponent_1[8:0] > 9'd253;

  // Normalize by at most one place, exactly
  logic [7:0]  exponent_norm;
  logic [14:0] fraction_norm;
  logic        underflow;
  logic        overflow;

  assign exponent_norm = full_product[15] ? exponent_1[7:0] + 8'd1 : exponent_1[7:0];
  assign fraction_norm = full_product[15] ? full_product[14:0] : {full_product[13:0], 1'b0};
  assign underflow = full_product[15] ? below_zero : below_one;
  assign overflow = full_product[15] ? above_253 : above_254;

  // Select the result
  // The product is exact, so it is final here and a third stage only holds it.
  logic [31:0] product_2;

  always_ff @(posedge clk) begin
    if (nan_1) begin
      product_2 <= 32'h7FC00000;
    end else if (overflow) begin
      product_2 <= {sign_1, 8'hFF, 23'd0};
    end else if (underflow) begin
      product_2 <= {sign_1, 31'd0};
    end else begin
      product_2 <= {sign_1, exponent_norm, fraction_norm, 8'd0};
    end
  end

  if (LATENCY > 2) begin : hold
    always_ff @(posedge clk) begin
      product <= product_2;
    end
  end else begin : direct
    assign product = product_2;
  end

endmodule
