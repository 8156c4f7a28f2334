// Context address

module ssm_seq_addr (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] context_number,
  input  logic [31:0] ctx_base,
  input  logic [31:0] ctx_stride,
  output logic        done,
  output logic [31:0] addr
);

  logic [31:0] addend;
  logic [4:0]  steps;
  logic [3:0]  bit_index;

  // add the shifted stride once per context bit, one bit a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      steps <= 5'd0;
      done <= 1'b0;
    end else if (start) begin
      steps <= 5'd16;
      done <= 1'b0;
    end else if (steps != 5'd0) begin
      steps <= steps - 5'd1;
      done <= (steps == 5'd1);
    end
  end

  // Take the context bits from the caller's register, which holds the
  // context number from the cycle after start until the next start.
  assign bit_index = 4'(5'd16 - steps);

  always_ff @(posedge clk) begin
    if (start) begin
      addend <= {ctx_stride[31:5], 5'd0};
      addr <= {ctx_base[31:5], 5'd0};
    end else if (steps != 5'd0) begin
      addend <= {addend[30:0], 1'b0};
      if (context_number[bit_index]) begin
        addr <= addr + addend;
      end
    end
  end

endmodule
