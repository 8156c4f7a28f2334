// BF16 product in FP32

module ssm_fp_mul_bf16 (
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

  // Stage 1 registers
  logic [15:0] sum_row_1;
  logic [15:0] carry_row_1;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        nan_1;
  logic        infinite_1;
  logic        zero_1;

  always_ff @(posedge clk) begin
    sum_row_1 <= sum_row;
    carry_row_1 <= carry_row;
    exponent_1 <= {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
    sign_1 <= a[15] ^ b[15];
    nan_1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    infinite_1 <= a_special || b_special;
    zero_1 <= a_zero || b_zero;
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

  // Normalize by at most one place, exactly
  logic [9:0]  exponent_norm;
  logic [14:0] fraction_norm;

  assign exponent_norm = exponent_1 + {9'd0, full_product[15]};
  assign fraction_norm = full_product[15] ? full_product[14:0] : {full_product[13:0], 1'b0};

  // Stage 2 registers
  logic [14:0] fraction_2;
  logic [7:0]  exponent_2;
  logic        underflow_2;
  logic        overflow_2;
  logic        sign_2;
  logic        nan_2;
  logic        infinite_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    fraction_2 <= fraction_norm;
    exponent_2 <= exponent_norm[7:0];
    underflow_2 <= exponent_norm[9] || exponent_norm == 10'd0;
    overflow_2 <= !exponent_norm[9] && exponent_norm[8:0] > 9'd254;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    zero_2 <= zero_1;
  end

  // Select the result
  always_ff @(posedge clk) begin
    if (nan_2) begin
      product <= 32'h7FC00000;
    end else if (infinite_2 || overflow_2) begin
      product <= {sign_2, 8'hFF, 23'd0};
    end else if (zero_2 || underflow_2) begin
      product <= {sign_2, 31'd0};
    end else begin
      product <= {sign_2, exponent_2, fraction_2, 8'd0};
    end
  end

endmodule
