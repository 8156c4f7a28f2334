// Result holding and sending

module ssm_part_results
  import ssm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic [LANES-1:0]       exit_valid,
  input  logic [LANES-1:0][1:0]  exit_row,
  input  logic [LANES-1:0]       exit_last,
  input  logic                   exit_pass_start,
  input  logic [LANES-1:0][31:0] exit_sum,
  output logic                   res_valid,
  output logic [5:0]             res_row,
  output logic [31:0]            res_y
);

  localparam int SLOTS = LANES * 4;
  localparam int INDEX_BITS = $clog2(SLOTS + 1);

  logic [31:0]           held [SLOTS];
  logic                  round_done;
  logic [3:0]            round;
  logic                  sending;
  logic [3:0]            first_quad;
  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] count;
  logic [1:0]            wait_cycles;
  logic [4:0]            quads_left;
  logic                  send;

  // keep the final sums of a round
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_hold
    ssm_part_hold #(
      .WIDTH(32)
    ) u_held (
      .clk(clk),
      .test_mode(test_mode),
      .enable(exit_valid[slot/4] && exit_last[slot/4] && exit_row[slot/4] == 2'(slot % 4)),
      .d(exit_sum[slot/4]),
      .q(held[slot])
    );
  end

  // Lane 0 row 0 leaves first, and every other final sum is held before its turn to be sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      round_done <= 1'b0;
    end else begin
      round_done <= exit_valid[0] && exit_last[0] && exit_row[0] == 2'd0;
    end
  end

  // count rounds from the first sum of a pass
  always_ff @(posedge clk) begin
    if (rst) begin
      round <= 4'd0;
    end else if (exit_valid[0] && exit_pass_start) begin
      round <= 4'd0;
    end else if (round_done) begin
      round <= round + 4'd1;
    end
  end

  // send one sum every four cycles, lane 0 rows 0 to 3 first
  assign quads_left = 5'(QUADS) - 5'(round * LANES);
  assign send = sending && wait_cycles == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
    end else if (round_done) begin
      sending <= 1'b1;
    end else if (send && index == count - INDEX_BITS'(1)) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (round_done) begin
      first_quad <= 4'(round * LANES);
      count <= quads_left < 5'(LANES) ? INDEX_BITS'(quads_left * 4) : INDEX_BITS'(SLOTS);
      index <= '0;
      wait_cycles <= 2'd0;
    end else if (send) begin
      index <= index + INDEX_BITS'(1);
      wait_cycles <= 2'd3;
    end else if (wait_cycles != 2'd0) begin
      wait_cycles <= wait_cycles - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  ssm_part_hold #(
    .WIDTH(38)
  ) u_result (
    .clk(clk),
    .test_mode(test_mode),
    .enable(send),
    .d({{first_quad, 2'd0} + 6'(index), held[index]}),
    .q({res_row, res_y})
  );

endmodule
