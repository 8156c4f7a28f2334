// L2 request register slice

module ssm_l2_slice #(
  parameter int WIDTH = 32,
  parameter int ENTRY_WIDTH = WIDTH
) (
  input  logic                   clk,
  input  logic                   rst,
  // entering request, only while room is set
  input  logic                   in_valid,
  input  logic [ENTRY_WIDTH-1:0] in_data,
  output logic                   room,
  // request for the main register, and its port form
  output logic [ENTRY_WIDTH-1:0] entry,
  input  logic [WIDTH-1:0]       entry_port,
  // main register
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  input  logic                   out_take
);

  logic                   skid_valid;
  logic [ENTRY_WIDTH-1:0] skid_data;
  logic                   load_main;

  // The take comes late in the cycle, so it only enables the main register
  // and never reaches the room flag combinationally.
  assign room = !skid_valid;
  assign load_main = !out_valid || out_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load_main) begin
        out_valid <= skid_valid || in_valid;
      end
      skid_valid <= !load_main && (skid_valid || in_valid);
    end
  end

  // refill the main register, oldest first
  // The caller turns the entry into its port form, so the skid register
  // can hold a shorter form.
  assign entry = skid_valid ? skid_data : in_data;

  always_ff @(posedge clk) begin
    if (load_main && (skid_valid || in_valid)) begin
      out_data <= entry_port;
    end
  end

  // Capture every entering request while the skid register is free. It is
  // kept only if the main register stays full.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
