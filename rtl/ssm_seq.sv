// Pass sequencer

module ssm_seq
  import ssm_pkg::*;
#(
  parameter int LOOKUP_LAT = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_mode,
  // registers
  input  logic        ctrl_resident,
  input  logic [31:0] ctx_base,
  input  logic [31:0] ctx_stride,
  input  logic        cmd_flush,
  output logic        status_busy,
  output logic        status_dirty,
  output logic [7:0]  status_resident_ctx,
  output logic [31:0] passes,
  // token path
  input  logic        beat_taken,
  input  logic        next_valid,
  input  logic [15:0] next_ctx,
  input  logic        load_free,
  input  logic        hist_dirty,
  output logic        hist_out_done,
  input  logic        pass_ready,
  output logic        pass_start,
  input  logic        stepx_valid,
  output logic        stepx_ready,
  output logic        bc_read,
  output logic [5:0]  bc_n,
  input  logic        gate_free,
  input  logic        pass_done,
  // partition feedback after the band
  input  logic        res_valid,
  input  logic [3:0]  pgout_seen,
  // DMA
  output logic        state_start,
  output logic [31:0] state_addr,
  input  logic        state_done,
  output logic        load_start,
  output logic        load_hist,
  output logic [31:0] load_addr,
  output logic        stream_push,
  output logic [31:0] stream_addr,
  input  logic        stream_full,
  input  logic        stream_busy,
  output logic        hist_start,
  output logic [31:0] hist_addr,
  input  logic        hist_done,
  output logic [31:0] drain_check_addr,
  input  logic        drain_pending,
  input  logic        dma_busy,
  // broadcast command, issued from the last pipe stage
  output logic        issue_valid,
  output logic [2:0]  issue_cmd,
  output logic [7:0]  issue_arg,
  output logic        issue_stepx
);

  localparam int SLOTS = LANES * 4;
  localparam int LAST_QUADS = QUADS - (ROUNDS - 1) * LANES;
  localparam int LAST_SLOTS = LAST_QUADS * 4;
  localparam int STEPS = ROUNDS * COLUMNS;
  localparam int STAGES = LOOKUP_LAT + 1;
  // The next header follows the convolution of the quads of the last round
  // before, at 64 cycles a quad, so wait longer where that round holds more.
  localparam int HEADER_WAIT = (LANES == 1) ? 64 : 64 * LAST_QUADS + 64;
  localparam int HOLD_BITS = $clog2(HEADER_WAIT + 1);

  typedef enum logic [2:0] {
    S_IDLE,
    S_FILL,
    S_PASS_WAIT,
    S_PASS_HOLD,
    S_RUN,
    S_DRAIN,
    S_FLUSH_DRAIN
  } seq_state_t;

  // Only these commands occur, so the pipe carries a code and decodes it
  // into the issue flops.
  typedef enum logic [2:0] {
    P_NONE,
    P_STEP,
    P_STEPX,
    P_PASS_PAGED,
    P_PASS_PAGEIN,
    P_PASS_RESIDENT,
    P_FLUSH,
    P_FILL
  } pipe_code_t;

  typedef enum logic [2:0] {
    H_IDLE,
    H_HOLD,
    H_OUT,
    H_FLUSH,
    H_CLEAR
  } hist_state_t;

  seq_state_t  state;
  hist_state_t hist_state;

  // next packet
  logic        next_valid_q;
  logic        header_rise;
  logic        header_waiting;
  logic        first_beat;
  logic        head_resident;
  logic [31:0] head_base;
  logic [31:0] head_stride;
  logic        addr_done;
  logic        packet_known;
  logic        packet_pending;
  logic        packet_resident;
  logic        packet_loaded;
  logic [15:0] packet_ctx;
  logic [31:0] packet_addr;
  logic        packet_direct;

  // memory contents
  logic        mem_holds;
  logic        mem_dirty;
  logic [31:5] mem_base;
  logic [7:0]  mem_ctx;
  logic        incoming_valid;
  logic        incoming_done;
  logic [31:5] incoming_base;
  logic        pagein_armed;

  // running pass
  logic        run_compute;
  logic        run_paged;
  logic        run_flush;
  logic [15:0] run_ctx;
  logic [HOLD_BITS-1:0] hold_time;
  logic        header_seen;
  logic [11:0] steps_issued;
  logic [4:0]  rounds_started;
  logic [1:0]  step_gap;
  logic [6:0]  results;
  logic [3:0]  slots_given;
  logic        stepx_in_pipe;
  logic [2:0]  gate_credits;
  logic [6:0]  occupancy [4];
  logic        room;
  logic [3:0]  round_slots;
  logic [6:0]  step_flits;
  logic        first_of_round;
  logic        last_of_round;

  // history
  logic        hist_resident;
  logic [31:5] hist_base;
  logic        hist_keep;
  logic        hist_dirty_data;
  logic        hist_flush_wait;
  logic        hist_started;
  logic        done_sent;
  logic        flush_request;
  logic [1:0]  packets_open;
  logic [1:0]  packets_open_next;
  logic [1:0]  flush_owed;
  logic        flush_next;
  logic        flush_due;
  logic        flush_take;
  logic [7:0]  open_passes;

  // decisions
  logic        go_step;
  logic        go_stepx;
  logic        go_pass_start;
  logic        go_pass;
  logic        go_flush;
  logic        go_fill;
  logic        stepx_window;
  logic        start_incoming;
  logic        pagein;

  // command pipe
  pipe_code_t  pipe_code [STAGES-1];
  pipe_code_t  decide_code;
  logic        pipe_valid;
  logic [2:0]  pipe_cmd;
  logic [7:0]  pipe_arg;
  logic        last_valid;
  logic [2:0]  last_cmd;
  logic [7:0]  last_arg;

  // find the settings of each packet and compute its context address
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
    end else begin
      next_valid_q <= next_valid;
    end
  end

  assign header_rise = next_valid && !next_valid_q;

  ssm_seq_header u_header (
    .clk           (clk),
    .rst           (rst),
    .beat_taken    (beat_taken),
    .ctrl_resident (ctrl_resident),
    .ctx_base      (ctx_base),
    .ctx_stride    (ctx_stride),
    .pop           (header_rise),
    .head_resident (head_resident),
    .head_base     (head_base),
    .head_stride   (head_stride),
    .waiting       (header_waiting),
    .first_beat    (first_beat)
  );

  ssm_seq_addr u_addr (
    .clk            (clk),
    .rst            (rst),
    .start          (header_rise),
    .context_number (packet_ctx),
    .ctx_base       (head_base),
    .ctx_stride     (head_stride),
    .done           (addr_done),
    .addr           (packet_addr)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_known <= 1'b0;
      packet_loaded <= 1'b0;
      packet_resident <= 1'b0;
    end else begin
      if (header_rise) begin
        packet_resident <= head_resident;
        packet_loaded <= 1'b0;
      end else if (load_start) begin
        packet_loaded <= 1'b1;
      end
      if (!next_valid || header_rise) begin
        packet_known <= 1'b0;
      end else if (addr_done) begin
        packet_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_rise) begin
      packet_ctx <= next_ctx;
    end
  end

  // a header whose pass has not started
  assign packet_pending = packet_known && next_valid && (state != S_PASS_HOLD);

  // The next pass follows without a flush or fill when its state is already in
  // place or arriving behind the running pass.
  assign packet_direct = packet_resident
                       ? (mem_holds && mem_base == packet_addr[31:5])
                       : (incoming_valid && incoming_base == packet_addr[31:5]);

  // page in the next context behind the running paged pass
  assign start_incoming = pagein_armed && packet_pending && !incoming_valid;

  // Count the slots and flits of a round from the quads it holds, because the
  // last round of a lane count that does not divide 16 holds fewer quads.
  // rounds_started names the round whose slots are being given, and the
  // upper bits of steps_issued the round of the next step.
  assign round_slots = (rounds_started == 5'(ROUNDS - 1)) ? 4'(LAST_SLOTS) : 4'(SLOTS);
  assign step_flits = (steps_issued[11:6] == 6'(ROUNDS - 1)) ? 7'(2 * LAST_QUADS) : 7'(2 * LANES);

  // step pacing
  always_comb begin
    room = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (occupancy[p] + step_flits > 7'(PGOUT_DEPTH)) begin
        room = 1'b0;
      end
    end
  end

  assign first_of_round = (steps_issued[5:0] == 6'd0);
  assign last_of_round = (steps_issued[5:0] == 6'd63);

  assign go_step = (state == S_RUN) && (steps_issued != 12'(STEPS)) && (step_gap == 2'd0)
                 && (room || !(run_paged || run_flush))
                 && (!run_compute || !first_of_round || (slots_given == round_slots))
                 && (!run_compute || !last_of_round || (gate_credits != 3'd0));

  // STEPX for the next round, or for round 0 of a pass that follows directly
  // and not behind a flush
  assign stepx_window = (state == S_PASS_WAIT)
                      || ((state == S_RUN) && run_compute && (rounds_started != 5'(ROUNDS)))
                      || ((state == S_RUN || state == S_DRAIN) && run_compute && (rounds_started == 5'(ROUNDS))
                          && packet_pending && packet_direct && !flush_next);

  assign go_stepx = !go_step && stepx_valid && !stepx_in_pipe && (slots_given != round_slots) && stepx_window;

  // start the pass in the token path, then wait up to 64 cycles for the next header
  assign go_pass_start = (state == S_PASS_WAIT) && !go_stepx && pass_ready && (slots_given == 4'(SLOTS))
                       && !stream_full && (packet_resident || incoming_done);

  always_ff @(posedge clk) begin
    if (rst || state != S_PASS_HOLD) begin
      hold_time <= '0;
    end else if (hold_time != HOLD_BITS'(HEADER_WAIT)) begin
      hold_time <= hold_time + HOLD_BITS'(1);
    end
  end

  // the old header falls in the cycle after pass_start
  assign header_seen = next_valid && next_valid_q && (hold_time > HOLD_BITS'(2));
  assign go_pass = (state == S_PASS_HOLD) && (!run_paged || header_seen || hold_time == HOLD_BITS'(HEADER_WAIT));
  assign pagein = run_paged && header_seen && !packet_resident && (packet_ctx != run_ctx);

  assign go_flush = (state == S_IDLE) && !stream_full && mem_dirty
                  && ((packet_pending && !packet_direct) || flush_due);

  assign go_fill = (state == S_IDLE) && !mem_dirty && !pagein_armed && packet_pending && !packet_direct;

  // A page-in is armed only behind a paged pass.
  always_comb begin
    if (go_step) begin
      decide_code = P_STEP;
    end else if (go_stepx) begin
      decide_code = P_STEPX;
    end else if (go_pass && pagein) begin
      decide_code = P_PASS_PAGEIN;
    end else if (go_pass && run_paged) begin
      decide_code = P_PASS_PAGED;
    end else if (go_pass) begin
      decide_code = P_PASS_RESIDENT;
    end else if (go_flush) begin
      decide_code = P_FLUSH;
    end else if (go_fill) begin
      decide_code = P_FILL;
    end else begin
      decide_code = P_NONE;
    end
  end

  // main job state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      mem_holds <= 1'b0;
      mem_dirty <= 1'b0;
      mem_ctx <= 8'd0;
      incoming_valid <= 1'b0;
      incoming_done <= 1'b0;
      pagein_armed <= 1'b0;
      run_compute <= 1'b0;
      run_paged <= 1'b0;
      run_flush <= 1'b0;
    end else begin
      if (state_done) begin
        incoming_done <= 1'b1;
      end
      if (start_incoming) begin
        incoming_valid <= 1'b1;
        incoming_done <= 1'b0;
        incoming_base <= packet_addr[31:5];
        pagein_armed <= 1'b0;
      end
      case (state)
        S_IDLE: begin
          if (go_flush) begin
            state <= S_RUN;
            run_compute <= 1'b0;
            run_paged <= 1'b0;
            run_flush <= 1'b1;
          end else if (go_fill) begin
            state <= S_FILL;
            incoming_valid <= 1'b1;
            incoming_done <= 1'b0;
            incoming_base <= packet_addr[31:5];
            mem_holds <= 1'b0;
          end else if (packet_pending && packet_direct && !flush_next) begin
            state <= S_PASS_WAIT;
          end
        end
        S_FILL: begin
          if (incoming_done) begin
            state <= S_IDLE;
            mem_holds <= 1'b1;
            mem_base <= incoming_base;
            mem_ctx <= packet_ctx[7:0];
            incoming_valid <= !packet_resident;
          end
        end
        S_PASS_WAIT: begin
          if (go_pass_start) begin
            state <= S_PASS_HOLD;
            run_compute <= 1'b1;
            run_paged <= !packet_resident;
            run_flush <= 1'b0;
            run_ctx <= packet_ctx;
            incoming_valid <= 1'b0;
            incoming_done <= 1'b0;
            if (packet_resident) begin
              mem_dirty <= 1'b1;
            end else begin
              mem_holds <= 1'b0;
            end
          end
        end
        S_PASS_HOLD: begin
          if (go_pass) begin
            state <= S_RUN;
            pagein_armed <= pagein;
          end
        end
        S_RUN: begin
          if (steps_issued == 12'(STEPS)) begin
            state <= run_flush ? S_FLUSH_DRAIN : S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (results == 7'(ROWS)) begin
            state <= S_IDLE;
          end
        end
        S_FLUSH_DRAIN: begin
          if (!stream_busy && !drain_pending) begin
            state <= S_IDLE;
            mem_dirty <= 1'b0;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= go_pass_start;
    end
  end

  // count steps, rounds and results of the running pass
  always_ff @(posedge clk) begin
    if (rst || go_pass || go_flush) begin
      steps_issued <= 12'd0;
      rounds_started <= 5'd0;
      results <= 7'd0;
    end else begin
      if (go_step) begin
        steps_issued <= steps_issued + 12'd1;
        if (first_of_round) begin
          rounds_started <= rounds_started + 5'd1;
        end
      end
      if (res_valid) begin
        results <= results + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_gap <= 2'd0;
    end else if (go_step) begin
      step_gap <= 2'd3;
    end else if (step_gap != 2'd0) begin
      step_gap <= step_gap - 2'd1;
    end
  end

  // step*x slots given for the next round
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_given <= 4'd0;
      stepx_in_pipe <= 1'b0;
    end else begin
      if (go_step && run_compute && first_of_round) begin
        slots_given <= 4'd0;
      end else if (go_stepx) begin
        slots_given <= slots_given + 4'd1;
      end
      if (go_stepx) begin
        stepx_in_pipe <= 1'b1;
      end else if (stepx_ready) begin
        stepx_in_pipe <= 1'b0;
      end
    end
  end

  // Take the gate credit of a round at its last step, because its results
  // leave the partitions only after that step.
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_credits <= 3'(GATE_ROUNDS);
    end else begin
      gate_credits <= gate_credits - ((go_step && run_compute && last_of_round) ? 3'd1 : 3'd0) + (gate_free ? 3'd1 : 3'd0);
    end
  end

  // page-out flits not yet seen at the top, for each partition
  for (genvar p = 0; p < 4; p++) begin : g_room
    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy[p] <= 7'd0;
      end else begin
        occupancy[p] <= occupancy[p] + ((go_step && (run_paged || run_flush)) ? step_flits : 7'd0) - (pgout_seen[p] ? 7'd1 : 7'd0);
      end
    end
  end

  // delay commands until B and C of a step are looked up
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES - 1; s++) begin
        pipe_code[s] <= P_NONE;
      end
      pipe_valid <= 1'b0;
    end else begin
      pipe_code[0] <= decide_code;
      for (int s = 1; s < STAGES - 1; s++) begin
        pipe_code[s] <= pipe_code[s-1];
      end
      pipe_valid <= last_valid;
    end
  end

  // decode the command into the issue flops
  always_comb begin
    last_valid = 1'b1;
    last_cmd = BC_PASS;
    last_arg = 8'd0;
    case (pipe_code[STAGES-2])
      P_STEP: last_cmd = BC_STEP;
      P_STEPX: last_cmd = BC_STEPX;
      P_PASS_PAGED: last_arg = 8'h01;
      P_PASS_PAGEIN: last_arg = 8'h09;
      P_PASS_RESIDENT: last_arg = 8'h02;
      P_FLUSH: last_arg = 8'h04;
      P_FILL: begin
        last_cmd = BC_FILL;
        last_arg = 8'h01;
      end
      default: begin
        last_valid = 1'b0;
        last_cmd = BC_NOP;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    pipe_cmd <= last_cmd;
    pipe_arg <= last_arg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_read <= 1'b0;
    end else begin
      bc_read <= go_step && run_compute;
    end
  end

  always_ff @(posedge clk) begin
    bc_n <= steps_issued[5:0];
  end

  assign issue_valid = pipe_valid;
  assign issue_cmd = pipe_cmd;
  assign issue_arg = pipe_arg;
  assign issue_stepx = pipe_valid && (pipe_cmd == BC_STEPX);
  assign stepx_ready = issue_stepx;

  // DMA jobs
  // The DMA reads the job bases from incoming_base and hist_base, which stay
  // unchanged until the next job of their kind starts.
  assign state_start = go_fill || start_incoming;
  assign state_addr = {incoming_base, 5'd0};
  assign stream_push = (go_pass && run_paged) || go_flush;

  // A paged pass writes back the context that was paged in for it, which
  // incoming_base still holds at go_pass, because the next page-in is armed
  // only there.
  assign stream_addr = {go_flush ? mem_base : incoming_base, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst && go_pass_start && !packet_resident) begin
      assert (incoming_valid && incoming_base == packet_addr[31:5]);
    end
  end

  // load history and parameters of the next packet
  assign hist_keep = packet_resident && hist_resident && (hist_base == packet_addr[31:5]);
  assign load_start = packet_pending && !packet_loaded && load_free && !mbist_mode
                    && (hist_state == H_IDLE || hist_state == H_CLEAR);
  assign load_addr = {hist_base, 5'd0};
  assign load_hist = !hist_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_resident <= 1'b0;
    end else if (load_start) begin
      hist_resident <= packet_resident;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      hist_base <= packet_addr[31:5];
    end
  end

  // page out the last packet's history, or keep it while resident
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_state <= H_IDLE;
      hist_dirty_data <= 1'b0;
      hist_flush_wait <= 1'b0;
    end else begin
      if (hist_flush_wait && !drain_pending && state != S_FLUSH_DRAIN) begin
        hist_flush_wait <= 1'b0;
      end
      case (hist_state)
        H_IDLE: begin
          if (hist_dirty && !hist_resident) begin
            hist_state <= H_OUT;
          end else if (hist_dirty) begin
            hist_state <= H_HOLD;
            hist_dirty_data <= 1'b1;
          end
        end
        H_HOLD: begin
          if (packet_pending && !packet_loaded && !flush_next) begin
            hist_state <= (hist_keep || !hist_dirty_data) ? H_CLEAR : H_OUT;
          end else if (flush_take && hist_dirty_data) begin
            hist_state <= H_FLUSH;
          end
        end
        H_OUT: begin
          if (hist_done) begin
            hist_state <= H_CLEAR;
            hist_dirty_data <= 1'b0;
          end
        end
        H_FLUSH: begin
          if (hist_done) begin
            hist_state <= H_HOLD;
            hist_dirty_data <= 1'b0;
            hist_flush_wait <= 1'b1;
          end
        end
        H_CLEAR: begin
          if (!hist_dirty) begin
            hist_state <= H_IDLE;
          end
        end
        default: begin
          hist_state <= H_IDLE;
        end
      endcase
    end
  end

  // start one history page-out in H_OUT or H_FLUSH
  always_ff @(posedge clk) begin
    if (rst || hist_done) begin
      hist_started <= 1'b0;
    end else if (hist_start) begin
      hist_started <= 1'b1;
    end
  end

  assign hist_start = (hist_state == H_OUT || hist_state == H_FLUSH) && !hist_started;
  assign hist_addr = {hist_base, 5'd0};

  // pulse hist_out_done once, then wait for hist_dirty to fall
  always_ff @(posedge clk) begin
    if (rst || hist_state != H_CLEAR) begin
      done_sent <= 1'b0;
    end else begin
      done_sent <= 1'b1;
    end
  end

  assign hist_out_done = (hist_state == H_CLEAR) && !done_sent && hist_dirty;

  assign drain_check_addr = {(state == S_FLUSH_DRAIN) ? mem_base : hist_base, 5'd0};

  // count packets whose first beat is taken and whose pass has not started
  assign packets_open_next = packets_open + (first_beat ? 2'd1 : 2'd0) - (go_pass_start ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      packets_open <= 2'd0;
    end else begin
      packets_open <= packets_open_next;
      assert (!(first_beat && !go_pass_start && packets_open == 2'd3));
    end
  end

  // flush on command
  // The flush waits for the passes of the packets whose first beat was taken
  // before the command and then writes state and history as one image. A
  // packet whose first beat is taken after the command waits for the flush:
  // it gets no STEPX slots, no pass and no release of the history before it.
  assign flush_next = flush_request && (flush_owed == 2'd0);
  assign flush_due = flush_next && (state == S_IDLE);
  assign flush_take = flush_due && go_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b0;
      flush_owed <= 2'd0;
    end else if (cmd_flush) begin
      flush_request <= 1'b1;
      flush_owed <= packets_open_next;
    end else begin
      if (flush_due && (go_flush || !mem_dirty)) begin
        flush_request <= 1'b0;
      end
      if (go_pass_start && flush_owed != 2'd0) begin
        flush_owed <= flush_owed - 2'd1;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      passes <= 32'd0;
      open_passes <= 8'd0;
    end else begin
      passes <= passes + (pass_done ? 32'd1 : 32'd0);
      open_passes <= open_passes + (pass_start ? 8'd1 : 8'd0) - (pass_done ? 8'd1 : 8'd0);
    end
  end

  assign status_busy = header_waiting || next_valid || (state != S_IDLE) || (open_passes != 8'd0) || flush_request
                     || (hist_state == H_OUT) || (hist_state == H_FLUSH) || dma_busy;
  assign status_dirty = mem_dirty || hist_dirty_data || hist_flush_wait;
  assign status_resident_ctx = mem_ctx;

endmodule
