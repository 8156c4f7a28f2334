// FP32 adder with compact flags

module ssm_fp_add_compact (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Decode operands
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  // Compare magnitudes
  logic a_larger;

  ssm_fp_prefix_add #(.WIDTH(31)) u_compare (
    .a(a_magnitude),
    .b(~b_magnitude),
    .carry_in(1'b1),
    .sum(),
    .carry_out(a_larger)
  );

  // Order the operands by magnitude
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  shift_ab;
  logic [7:0]  shift_ba;

  assign larger = a_larger ? a_magnitude : b_magnitude;
  assign smaller = a_larger ? b_magnitude : a_magnitude;
  assign shift_ab = a[30:23] - b[30:23];
  assign shift_ba = b[30:23] - a[30:23];

  // Clamp the alignment shift
  logic [4:0] clamped_ab;
  logic [4:0] clamped_ba;

  assign clamped_ab = shift_ab > 8'd27 ? 5'd27 : shift_ab[4:0];
  assign clamped_ba = shift_ba > 8'd27 ? 5'd27 : shift_ba[4:0];

  // Stage 1 registers
  logic [30:0] larger_1;
  logic [23:0] smaller_significand_1;
  logic [4:0]  shift_1;
  logic        sign_1;
  logic        subtract_1;
  logic        nan_1;

  always_ff @(posedge clk) begin
    larger_1 <= larger;
    smaller_significand_1 <= {smaller[30:23] != 8'h00, smaller[22:0]};
    shift_1 <= a_larger ? clamped_ab : clamped_ba;
    sign_1 <= a_larger ? a[31] : b[31];
    subtract_1 <= a[31] ^ b[31];
    nan_1 <= a_nan || b_nan || (a_special && b_special && a[31] != b[31]);
  end

  // Align the smaller operand
  logic [26:0] aligned;
  logic [26:0] shifted_out;

  assign {aligned, shifted_out} = {smaller_significand_1, 3'b000, 27'd0} >> shift_1;

  // Add or subtract the significands
  logic [26:0] larger_significand;
  logic [26:0] smaller_significand;
  logic [26:0] raw_sum;
  logic        raw_carry;
  logic [27:0] total;

  assign larger_significand = {larger_1[30:23] != 8'h00, larger_1[22:0], 3'b000};
  assign smaller_significand = {aligned[26:1], aligned[0] || shifted_out != 27'd0};

  ssm_fp_prefix_add #(.WIDTH(27)) u_significand_add (
    .a(larger_significand),
    .b(subtract_1 ? ~smaller_significand : smaller_significand),
    .carry_in(subtract_1),
    .sum(raw_sum),
    .carry_out(raw_carry)
  );

  // A subtraction never borrows because the larger operand comes first, so
  // its carry out is always set and is dropped here.
  assign total = {raw_carry && !subtract_1, raw_sum};

  // Stage 2 registers
  logic [27:0] total_2;
  logic [7:0]  exponent_2;
  logic        sign_2;
  logic        zero_sign_2;
  logic        nan_2;

  // An exact zero sum is -0 only when both addends are negative, which is when the
  // signs agree and the larger one is negative.
  always_ff @(posedge clk) begin
    total_2 <= total;
    exponent_2 <= larger_1[30:23];
    sign_2 <= sign_1;
    zero_sign_2 <= sign_1 && !subtract_1;
    nan_2 <= nan_1;
  end

  // Count leading zeros a nibble at a time
  logic [31:0] padded;
  logic [7:0]  nibble_nonzero;
  logic [1:0]  nibble_zeros [8];
  logic [2:0]  first_nibble;
  logic [4:0]  leading_zeros;

  // The appended nibble 1000 makes an all-zero total count as 28.
  assign padded = {total_2, 4'b1000};

  for (genvar nibble = 0; nibble < 8; nibble++) begin : count
    logic [3:0] bits;
    assign bits = padded[31-4*nibble -: 4];
    assign nibble_nonzero[nibble] = bits != 4'd0;
    assign nibble_zeros[nibble] = bits[3] ? 2'd0 : bits[2] ? 2'd1 : bits[1] ? 2'd2 : 2'd3;
  end

  always_comb begin
    first_nibble = 3'd7;
    for (int nibble = 6; nibble >= 0; nibble--) begin
      if (nibble_nonzero[nibble]) begin
        first_nibble = 3'(nibble);
      end
    end
  end

  assign leading_zeros = {first_nibble, nibble_zeros[first_nibble]};

  // Shift by whole nibbles here and by the rest in the next stage
  logic [27:0] coarse;

  assign coarse = total_2 << {first_nibble, 2'b00};

  // Stage 3 registers
  logic [27:0] coarse_3;
  logic [4:0]  leading_zeros_3;
  logic [7:0]  exponent_3;
  logic        sign_3;
  logic        nan_3;

  // Take the zero sign for a zero total here. An infinite addend never gives a zero
  // total, so the infinity below still sees its own sign.
  always_ff @(posedge clk) begin
    coarse_3 <= coarse;
    leading_zeros_3 <= leading_zeros;
    exponent_3 <= exponent_2;
    sign_3 <= leading_zeros == 5'd28 ? zero_sign_2 : sign_2;
    nan_3 <= nan_2;
  end

  // Normalize
  logic [27:0] normalized;
  logic        round_up;
  logic [9:0]  exponent_norm;
  logic [9:0]  exponent_next;

  assign normalized = coarse_3 << leading_zeros_3[1:0];
  assign round_up = normalized[3] && (normalized[2:0] != 3'd0 || normalized[4]);
  assign exponent_norm = {2'b00, exponent_3} + 10'd1 - {5'd0, leading_zeros_3};
  assign exponent_next = {2'b00, exponent_3} + 10'd2 - {5'd0, leading_zeros_3};

  // Round to nearest even
  logic [23:0] significand_up;
  logic        significand_full;
  logic [23:0] significand_round;
  logic        round_carry;
  logic        underflow;
  logic        overflow;

  // Increment unconditionally so that the late round decision is only a select
  ssm_fp_prefix_add #(.WIDTH(24)) u_round_add (
    .a(normalized[27:4]),
    .b(24'd0),
    .carry_in(1'b1),
    .sum(significand_up),
    .carry_out(significand_full)
  );

  assign significand_round = round_up ? significand_up : normalized[27:4];
  assign round_carry = round_up && significand_full;
  assign underflow = round_carry ? exponent_next[9] || exponent_next == 10'd0 : exponent_norm[9] || exponent_norm == 10'd0;
  assign overflow = round_carry ? !exponent_next[9] && exponent_next[8:0] > 9'd254 : !exponent_norm[9] && exponent_norm[8:0] > 9'd254;

  // Select the result
  // The larger addend carries exponent 0xFF exactly when an addend is infinite or NaN,
  // and an infinite sum takes the sign of the larger addend.
  always_ff @(posedge clk) begin
    if (nan_3) begin
      sum <= 32'h7FC00000;
    end else if (exponent_3 == 8'hFF) begin
      sum <= {sign_3, 8'hFF, 23'd0};
    end else if (leading_zeros_3 == 5'd28) begin
      sum <= {sign_3, 31'd0};
    end else if (underflow) begin
      sum <= {sign_3, 31'd0};
    end else if (overflow) begin
      sum <= {sign_3, 8'hFF, 23'd0};
    end else begin
      sum <= {sign_3, round_carry ? exponent_next[7:0] : exponent_norm[7:0], significand_round[22:0]};
    end
  end

endmodule
