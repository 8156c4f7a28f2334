// Stitchbird-SSM package

package ssm_pkg;

  // lanes per partition
  localparam int LANES = 1;

  // geometry
  localparam int HEADS = 4;
  localparam int ROWS = 64;
  localparam int COLUMNS = 64;
  localparam int QUADS = ROWS / 4;
  localparam int ROUNDS = (QUADS + LANES - 1) / LANES;
  localparam int STATE_WORDS = QUADS * COLUMNS;
  localparam int CHANNELS = 384;

  // packets
  localparam int TOKEN_BEATS = 81;
  localparam int RESULT_BEATS = 32;
  localparam int HISTORY_BEATS = 72;
  localparam int PARAM_BEATS = 121;

  // arithmetic latencies in cycles
  localparam int FP_MUL_LAT = 3;
  localparam int FP_ADD_LAT = 4;
  localparam int SILU_LAT = 8;
  localparam int GATE_LAT = SILU_LAT + FP_MUL_LAT + 1;
  localparam int DISC_LAT = FP_MUL_LAT - 1;

  // wrapper request to read register
  localparam int RAM_RD_LAT = 3;

  // partition links in 64-bit flits
  localparam int PGIN_DEPTH = 8;
  // Two and three lanes page out faster than the window and the link credits
  // of one lane return.
  localparam int PGOUT_DEPTH = (LANES == 1) ? 16 : 32;
  localparam int TOP_PGOUT_FLITS = (LANES == 1) ? 6 : 8;

  // rounds of results the gate can hold
  localparam int GATE_ROUNDS = 1;

  // issue flop, one band stage, partition input flop
  localparam int BC_DEPTH = 2;

  // broadcast commands
  typedef enum logic [2:0] {
    BC_NOP = 3'd0,
    BC_PASS = 3'd1,
    BC_STEPX = 3'd2,
    BC_STEP = 3'd3,
    BC_FILL = 3'd4,
    BC_BIST = 3'd5
  } bc_cmd_t;

  // memory BIST operation, the same in every collar
  typedef struct packed {
    logic       active;
    logic       write;
    logic       read;
    logic       data;
    logic       clear;
    logic       last;
    logic [7:0] addr;
  } bist_op_t;

  // widen BF16
  function automatic logic [31:0] bf16_to_fp32(input logic [15:0] value);
    return {value, 16'h0000};
  endfunction

  // narrow FP32 with round to nearest even
  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    logic [16:0] rounded;
    logic        round_up;
    if (value[30:23] == 8'hFF && value[22:0] != 23'd0) begin
      return 16'h7FC0;
    end
    if (value[30:23] == 8'h00) begin
      return {value[31], 15'd0};
    end
    round_up = value[15] && (value[14:0] != 15'd0 || value[16]);
    if (value[30:23] == 8'hFF) begin
      round_up = 1'b0;
    end
    rounded = {1'b0, value[31:16]} + {16'd0, round_up};
    return rounded[15:0];
  endfunction

endpackage
