// Page-in buffer

module ssm_part_pagein (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         flit_valid,
  input  logic [63:0]  flit,
  input  logic         fill_start,
  input  logic         pass_start,
  input  logic         pass_pagein,
  input  logic [10:0]  reads_done,
  output logic         word_valid,
  output logic [3:0]   word_quad,
  output logic [5:0]   word_column,
  output logic [127:0] word_data,
  input  logic         word_taken,
  output logic         credit
);

  import ssm_pkg::*;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    FREE = 2'd1,
    BEHIND_READS = 2'd2
  } mode_t;

  mode_t        mode;
  logic         low_valid;
  logic [63:0]  low_half;
  logic         word_push;
  logic         empty;
  logic         full;
  logic [10:0]  written;
  logic         stream_start;
  logic         last_word;
  logic [4:0]   credits_owed;

  // pair the flits, low half first
  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else if (flit_valid) begin
      low_valid <= !low_valid;
    end
  end

  ssm_part_hold #(
    .WIDTH(64)
  ) u_low_half (
    .clk(clk),
    .test_mode(test_mode),
    .enable(flit_valid && !low_valid),
    .d(flit),
    .q(low_half)
  );

  assign word_push = flit_valid && low_valid;

  ssm_part_fifo #(
    .WIDTH(128),
    .DEPTH(PGIN_DEPTH / 2)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .push(word_push),
    .push_data({flit, low_half}),
    .pop(word_taken),
    .head(word_data),
    .empty(empty),
    .full(full)
  );

  // arm a stream
  // A pass without page-in lets the rest of an earlier stream go, because the pass before it
  // has read every word.
  assign stream_start = fill_start || (pass_start && pass_pagein);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
    end else if (fill_start) begin
      mode <= FREE;
    end else if (pass_start && pass_pagein) begin
      mode <= BEHIND_READS;
    end else if (pass_start && mode == BEHIND_READS) begin
      mode <= FREE;
    end else if (word_taken && last_word) begin
      mode <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      written <= 11'd0;
    end else if (word_taken) begin
      written <= written + 11'd1;
    end
  end

  // offer the head word once the pass has read its place
  always_comb begin
    word_valid = 1'b0;
    if (!empty) begin
      if (mode == FREE) begin
        word_valid = 1'b1;
      end else if (mode == BEHIND_READS) begin
        word_valid = written < reads_done;
      end
    end
  end

  // Clear the order when a stream is armed instead of selecting word 0 in that cycle, which keeps
  // the broadcast decode out of the write request. No word is taken in that cycle, because the
  // mode is still idle.
  ssm_part_order u_order (
    .clk(clk),
    .rst(rst || stream_start),
    .start(1'b0),
    .advance(word_taken),
    .quad(word_quad),
    .column(word_column),
    .last(last_word)
  );

  // return two credits for every word written
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 5'd0;
    end else begin
      credits_owed <= credits_owed + (word_taken ? 5'd2 : 5'd0) - ((credits_owed != 5'd0) ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= credits_owed != 5'd0;
    end
  end

  // The assertions judge only states that a reset has produced, because
  // gate-level runs start from random register contents. The flag has no
  // load but the assertions, which synthesis leaves out, so it maps to no cell.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // flits only against credits, one stream at a time
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(word_push && full));
      assert (!(stream_start && mode != IDLE));
    end
  end

endmodule
