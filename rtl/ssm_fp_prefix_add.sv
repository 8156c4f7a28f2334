// Parallel prefix adder

module ssm_fp_prefix_add #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Bit 0 of the prefix vectors stands for the carry in, so bit i+1 ends up
  // holding the carry out of operand bit i.
  logic [WIDTH:0] generate_bits;
  logic [WIDTH:0] propagate_bits;

  // Combine in a Kogge-Stone network
  always_comb begin
    generate_bits = {a & b, carry_in};
    propagate_bits = {a ^ b, 1'b0};
    for (int span = 1; span <= WIDTH; span = span * 2) begin
      for (int i = WIDTH; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
  end

  assign sum = a ^ b ^ generate_bits[WIDTH-1:0];
  assign carry_out = generate_bits[WIDTH];

endmodule
