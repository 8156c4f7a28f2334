// State partition

module ssm_part
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [2:0]  bc_cmd,
  input  logic [7:0]  bc_arg,
  input  logic [15:0] bc_b,
  input  logic [15:0] bc_c,
  input  logic [31:0] bc_stepx,
  input  logic [31:0] bc_decay,
  input  logic [13:0] bc_bist,
  input  logic        pg_in_valid,
  input  logic [63:0] pg_in_data,
  output logic        pg_in_credit,
  output logic        pg_out_valid,
  output logic [63:0] pg_out_data,
  input  logic        pg_out_credit,
  output logic        res_valid,
  output logic [5:0]  res_row,
  output logic [31:0] res_y,
  output logic [3:0]  bist_fail,
  output logic        bist_done,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Cycle 1 is the step stage, one cycle after the command sits in the input flop. Lane l
  // reads in cycle 1 + l, and the taps below are delays from the step stage.
  localparam int SLOTS = LANES * 4;
  localparam int LOAD_TAP = RAM_RD_LAT;
  localparam int COEFFICIENT_TAP = 1 + RAM_RD_LAT + FP_MUL_LAT + FP_ADD_LAT;
  localparam int OUTPUT_TAP = 5 + RAM_RD_LAT + FP_MUL_LAT + FP_ADD_LAT;
  localparam int TAPS = OUTPUT_TAP + LANES;

  // A write-back word waits while a step reads its macro. Steps come at least
  // four cycles apart and read one macro in LANES of them, and the word of
  // column n leaves the lanes just before the reads of column n + 4. When a
  // step comes two to four cycles late, the words of the columns still in the
  // lanes meet those reads early, and at three lanes the queue then holds up
  // to six words. At one and two lanes it holds at most one and two.
  localparam int WRITEBACK_DEPTH = LANES == 3 ? 6 : 4;

  typedef struct packed {
    logic [LANES-1:0] valid;
    logic             first;
    logic             last;
    logic             pass_start;
    logic             pageout;
    logic             writeback;
    logic             flush;
    logic [15:0]      c;
  } step_tag_t;

  logic                   rst_n_q;
  logic                   rst;
  logic                   bc_valid_q;
  logic [2:0]             bc_cmd_q;
  logic [7:0]             bc_arg_q;
  logic [15:0]            bc_b_q;
  logic [15:0]            bc_c_q;
  logic [31:0]            bc_stepx_q;
  logic [31:0]            bc_decay_q;
  logic [13:0]            bc_bist_q;
  logic                   pg_in_valid_q;
  logic [63:0]            pg_in_data_q;
  logic                   pg_out_credit_q;

  logic                   is_pass;
  logic                   is_stepx;
  logic                   is_step;
  logic                   is_fill;
  logic                   armed;
  logic [3:0]             armed_flags;
  logic [31:0]            armed_decay;
  logic [5:0]             next_column;
  logic [3:0]             next_round;

  logic                   step;
  logic [5:0]             column;
  logic [3:0]             round;
  logic                   pass_start;
  logic [15:0]            b_value;
  logic [15:0]            c_value;
  logic                   pageout;
  logic                   writeback;
  logic                   flush;
  logic                   pagein;
  logic [31:0]            pass_decay;
  logic [31:0]            next_stepx [SLOTS];
  logic [31:0]            stepx [SLOTS];
  logic [3:0]             step_delay;
  logic [1:0]             input_row;

  logic [LANES-1:0]       lane_active;
  logic                   read_valid;
  logic [3:0]             read_quad;
  logic [10:0]            reads_done;
  logic [127:0]           read_word;
  step_tag_t              tag [TAPS];

  logic [LANES-1:0]       lane_load;
  logic [127:0]           lane_word [LANES];
  logic [LANES-1:0]       exit_valid;
  logic [LANES-1:0][1:0]  exit_row;
  logic [LANES-1:0]       exit_last;
  logic [LANES-1:0]       exit_pass_start;
  logic [LANES-1:0][31:0] exit_sum;

  logic                   pageout_push;
  logic [127:0]           pageout_word;
  logic                   writeback_push;
  logic                   writeback_first;
  logic [127:0]           writeback_word;
  logic [3:0]             writeback_quad;
  logic [5:0]             writeback_column;
  logic [137:0]           writeback_head;
  logic                   writeback_empty;
  logic                   writeback_full;
  logic                   writeback_pop;
  logic                   pagein_valid;
  logic [3:0]             pagein_quad;
  logic [5:0]             pagein_column;
  logic [127:0]           pagein_data;
  logic                   pagein_taken;
  logic                   write_valid;
  logic [3:0]             write_quad;
  logic [5:0]             write_column;
  logic [127:0]           write_data;
  logic                   write_ready;

  bist_op_t               bist_op;
  logic [3:0]             bist_fail_mem;
  logic [3:0]             bist_last;

  // register the boundary inputs
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid_q <= 1'b0;
      pg_in_valid_q <= 1'b0;
      pg_out_credit_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      pg_in_valid_q <= pg_in_valid;
      pg_out_credit_q <= pg_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    bc_cmd_q <= bc_cmd;
    bc_arg_q <= bc_arg;
    bc_b_q <= bc_b;
    bc_c_q <= bc_c;
    bc_stepx_q <= bc_stepx;
    bc_decay_q <= bc_decay;
    bc_bist_q <= bc_bist;
    pg_in_data_q <= pg_in_data;
  end

  // decode the broadcast
  assign is_pass = bc_valid_q && bc_cmd_q == BC_PASS;
  assign is_stepx = bc_valid_q && bc_cmd_q == BC_STEPX;
  assign is_step = bc_valid_q && bc_cmd_q == BC_STEP;
  assign is_fill = bc_valid_q && bc_cmd_q == BC_FILL && bc_arg_q[0];

  // hold a started pass until its first step
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (is_pass) begin
      armed <= 1'b1;
    end else if (is_step) begin
      armed <= 1'b0;
    end
  end

  ssm_part_hold #(
    .WIDTH(36)
  ) u_armed (
    .clk(clk),
    .test_mode(test_mode),
    .enable(is_pass),
    .d({bc_arg_q[3:0], bc_decay_q}),
    .q({armed_flags, armed_decay})
  );

  // collect step*x of the next round
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_next_stepx
    ssm_part_hold #(
      .WIDTH(32)
    ) u_next (
      .clk(clk),
      .test_mode(test_mode),
      .enable(is_stepx && bc_arg_q[3:0] == 4'(slot)),
      .d(bc_stepx_q),
      .q(next_stepx[slot])
    );
  end

  // count columns and rounds
  always_comb begin
    if (armed) begin
      next_column = 6'd0;
      next_round = 4'd0;
    end else if (column == 6'd63) begin
      next_column = 6'd0;
      next_round = round + 4'd1;
    end else begin
      next_column = column + 6'd1;
      next_round = round;
    end
  end

  // step stage
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= 6'd63;
      round <= 4'd0;
    end else begin
      if (is_step) begin
        column <= next_column;
        round <= next_round;
      end
    end
  end

  ssm_part_hold #(
    .WIDTH(33)
  ) u_step (
    .clk(clk),
    .test_mode(test_mode),
    .enable(is_step),
    .d({armed, bc_b_q, bc_c_q}),
    .q({pass_start, b_value, c_value})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pageout <= 1'b0;
      writeback <= 1'b0;
      flush <= 1'b0;
      pagein <= 1'b0;
    end else if (is_step && armed) begin
      pageout <= armed_flags[0];
      writeback <= armed_flags[1];
      flush <= armed_flags[2];
      pagein <= armed_flags[3];
    end
  end

  ssm_part_hold #(
    .WIDTH(32)
  ) u_pass_decay (
    .clk(clk),
    .test_mode(test_mode),
    .enable(is_step && armed),
    .d(armed_decay),
    .q(pass_decay)
  );

  // switch step*x sets at the first column of a round
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stepx
    ssm_part_hold #(
      .WIDTH(32)
    ) u_current (
      .clk(clk),
      .test_mode(test_mode),
      .enable(is_step && next_column == 6'd0),
      .d(next_stepx[slot]),
      .q(stepx[slot])
    );
  end

  // Every lane forms step*x times B in the four cycles after the step stage, while the step's
  // B and step*x set are still held.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_delay <= 4'd0;
    end else begin
      step_delay <= {step_delay[2:0], is_step};
    end
  end

  assign step = step_delay[0];

  always_comb begin
    if (step_delay[1]) begin
      input_row = 2'd1;
    end else if (step_delay[2]) begin
      input_row = 2'd2;
    end else if (step_delay[3]) begin
      input_row = 2'd3;
    end else begin
      input_row = 2'd0;
    end
  end

  // read one word for each lane, lane l in cycle 1 + l
  for (genvar lane = 0; lane < LANES; lane++) begin : g_active
    assign lane_active[lane] = 32'(round) * LANES + lane < QUADS;
  end

  always_comb begin
    read_valid = 1'b0;
    read_quad = 4'(32'(round) * LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      if (step_delay[lane] && lane_active[lane]) begin
        read_valid = 1'b1;
        read_quad = 4'(32'(round) * LANES + lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_done <= 11'd0;
    end else if (step && pass_start) begin
      reads_done <= 11'(read_valid);
    end else begin
      reads_done <= reads_done + 11'(read_valid);
    end
  end

  ssm_state_mem u_state_mem (
    .clk(clk),
    .rst(rst),
    .read_valid(read_valid),
    .read_quad(read_quad),
    .read_column(column),
    .read_word(read_word),
    .write_valid(write_valid),
    .write_quad(write_quad),
    .write_column(write_column),
    .write_data(write_data),
    .write_ready(write_ready),
    .mbist_mode(mbist_mode),
    .bist(bist_op),
    .bist_fail(bist_fail_mem)
  );

  // carry each step's flags and C down to the lanes
  assign tag[0].valid = step ? lane_active : '0;
  assign tag[0].first = column == 6'd0;
  assign tag[0].last = column == 6'd63;
  assign tag[0].pass_start = pass_start;
  assign tag[0].pageout = pageout;
  assign tag[0].writeback = writeback;
  assign tag[0].flush = flush;
  assign tag[0].c = c_value;

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < TAPS; stage++) begin
      if (rst) begin
        tag[stage].valid <= '0;
      end else begin
        tag[stage].valid <= tag[stage-1].valid;
      end
      tag[stage].first <= tag[stage-1].first;
      tag[stage].last <= tag[stage-1].last;
      tag[stage].pass_start <= tag[stage-1].pass_start;
      tag[stage].pageout <= tag[stage-1].pageout;
      tag[stage].writeback <= tag[stage-1].writeback;
      tag[stage].flush <= tag[stage-1].flush;
      tag[stage].c <= tag[stage-1].c;
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_load[lane] = tag[LOAD_TAP+lane].valid[lane] && !tag[LOAD_TAP+lane].flush;

    ssm_lane #(
      .PRODUCT_DELAY(1 + RAM_RD_LAT + lane)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .step(step),
      .load(lane_load[lane]),
      .word(read_word),
      .first_column(tag[LOAD_TAP+lane].first),
      .last_column(tag[LOAD_TAP+lane].last),
      .pass_start(tag[LOAD_TAP+lane].pass_start),
      .decay(pass_decay),
      .stepx(stepx[lane*4 + 32'(input_row)]),
      .b(b_value),
      .c(tag[COEFFICIENT_TAP+lane].c),
      .out_word(lane_word[lane]),
      .exit_valid(exit_valid[lane]),
      .exit_row(exit_row[lane]),
      .exit_last(exit_last[lane]),
      .exit_pass_start(exit_pass_start[lane]),
      .exit_sum(exit_sum[lane])
    );
  end

  // queue new words for the page-out link and the write-back, in page order
  // A flush word goes out as read, ahead of the lane latency, so a flush pass must start at
  // least 16 cycles after the last step of a pass that pages out.
  always_comb begin
    pageout_push = 1'b0;
    pageout_word = read_word;
    writeback_push = 1'b0;
    writeback_first = 1'b0;
    writeback_word = lane_word[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (tag[LOAD_TAP+lane].valid[lane] && tag[LOAD_TAP+lane].flush) begin
        pageout_push = 1'b1;
        pageout_word = read_word;
      end
      if (tag[OUTPUT_TAP+lane].valid[lane] && !tag[OUTPUT_TAP+lane].flush) begin
        if (tag[OUTPUT_TAP+lane].pageout) begin
          pageout_push = 1'b1;
          pageout_word = lane_word[lane];
        end
        if (tag[OUTPUT_TAP+lane].writeback) begin
          writeback_push = 1'b1;
          writeback_first = lane == 0 && tag[OUTPUT_TAP+lane].pass_start;
          writeback_word = lane_word[lane];
        end
      end
    end
  end

  ssm_part_pageout u_pageout (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .push(pageout_push),
    .push_word(pageout_word),
    .credit(pg_out_credit_q),
    .flit_valid(pg_out_valid),
    .flit(pg_out_data)
  );

  ssm_part_order u_writeback_order (
    .clk(clk),
    .rst(rst),
    .start(writeback_first),
    .advance(writeback_push),
    .quad(writeback_quad),
    .column(writeback_column),
    .last()
  );

  ssm_part_fifo #(
    .WIDTH(138),
    .DEPTH(WRITEBACK_DEPTH)
  ) u_writeback (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .push(writeback_push),
    .push_data({writeback_quad, writeback_column, writeback_word}),
    .pop(writeback_pop),
    .head(writeback_head),
    .empty(writeback_empty),
    .full(writeback_full)
  );

  // page in the next state
  ssm_part_pagein u_pagein (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .flit_valid(pg_in_valid_q),
    .flit(pg_in_data_q),
    .fill_start(is_fill),
    .pass_start(step && pass_start),
    .pass_pagein(pagein),
    .reads_done(reads_done),
    .word_valid(pagein_valid),
    .word_quad(pagein_quad),
    .word_column(pagein_column),
    .word_data(pagein_data),
    .word_taken(pagein_taken),
    .credit(pg_in_credit)
  );

  // write back ahead of page-in
  assign write_valid = !writeback_empty || pagein_valid;
  assign write_quad = writeback_empty ? pagein_quad : writeback_head[137:134];
  assign write_column = writeback_empty ? pagein_column : writeback_head[133:128];
  assign write_data = writeback_empty ? pagein_data : writeback_head[127:0];
  assign writeback_pop = !writeback_empty && write_ready;
  assign pagein_taken = writeback_empty && pagein_valid && write_ready;

  // results
  ssm_part_results u_results (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .exit_valid(exit_valid),
    .exit_row(exit_row),
    .exit_last(exit_last),
    .exit_pass_start(exit_pass_start[0]),
    .exit_sum(exit_sum),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_y(res_y)
  );

  // memory BIST
  assign bist_op = bist_op_t'(bc_bist_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_last <= 4'd0;
    end else begin
      bist_last <= {bist_last[2:0], mbist_mode && bist_op.active && bist_op.last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
    end else if (mbist_mode && bist_op.active && bist_op.clear) begin
      bist_done <= 1'b0;
    end else if (bist_last[3]) begin
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 4'd0;
    end else begin
      bist_fail <= bist_fail_mem;
    end
  end

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // The assertions judge only states that a reset has produced, because
  // gate-level runs start from random register contents. The flag has no
  // load but the assertions, which synthesis leaves out, so it maps to no cell.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // steps at least four cycles apart, flush words behind every lane word
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(is_step && (step || step_delay[1] || step_delay[2])));
      for (int stage = LOAD_TAP + 1; stage < TAPS; stage++) begin
        assert (!(tag[LOAD_TAP].valid[0] && tag[LOAD_TAP].flush && tag[stage].valid != '0 && tag[stage].pageout && !tag[stage].flush));
      end
    end
  end

endmodule
