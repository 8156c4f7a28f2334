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

  logic [15:0] multiplier;
  logic [31:0] addend;
  logic [4:0]  steps;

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

  always_ff @(posedge clk) begin
    if (start) begin
      multiplier <= context_number;
      addend <= {ctx_stride[31:5], 5'd0};
      addr <= {ctx_base[31:5], 5'd0};
    end else if (steps != 5'd0) begin
      multiplier <= {1'b0, multiplier[15:1]};
      addend <= {addend[30:0], 1'b0};
      if (multiplier[0]) begin
        addr <= addr + addend;
      end
    end
  end

endmodule
