// Page order counter

module ssm_part_order (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       advance,
  output logic [3:0] quad,
  output logic [5:0] column,
  output logic       last
);

  import ssm_pkg::*;

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  logic [LANE_BITS-1:0] lane_q;
  logic [5:0]           column_q;
  logic [3:0]           round_q;
  logic [LANE_BITS-1:0] lane;
  logic [3:0]           round;
  logic [4:0]           quad_wide;
  logic [4:0]           next_quad;
  logic                 lane_wrap;

  // position of this cycle, word 0 on start
  assign lane = start ? '0 : lane_q;
  assign column = start ? 6'd0 : column_q;
  assign round = start ? 4'd0 : round_q;
  assign quad_wide = 5'(round * LANES) + 5'(lane);
  assign quad = quad_wide[3:0];

  // The last round of an odd lane count has lanes without a quad, and the order skips them.
  assign next_quad = quad_wide + 5'd1;
  assign lane_wrap = lane == LANE_BITS'(LANES - 1) || next_quad >= 5'(QUADS);
  assign last = lane_wrap && column == 6'd63 && round == 4'(ROUNDS - 1);

  // step to the next word
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_q <= '0;
      column_q <= 6'd0;
      round_q <= 4'd0;
    end else if (advance) begin
      if (!lane_wrap) begin
        lane_q <= lane + LANE_BITS'(1);
        column_q <= column;
        round_q <= round;
      end else if (column != 6'd63) begin
        lane_q <= '0;
        column_q <= column + 6'd1;
        round_q <= round;
      end else begin
        lane_q <= '0;
        column_q <= 6'd0;
        round_q <= last ? 4'd0 : round + 4'd1;
      end
    end else if (start) begin
      lane_q <= '0;
      column_q <= 6'd0;
      round_q <= 4'd0;
    end
  end

endmodule
