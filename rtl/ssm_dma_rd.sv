// Paging DMA read side

module ssm_dma_rd #(
  parameter int PGIN_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         l2_init,
  input  logic         port_active,
  input  logic [3:0]   generation,
  input  logic [6:0]   wr_outstanding,
  input  logic         mbist_mode,
  output logic         hold,
  // state page-in
  input  logic         state_start,
  input  logic [31:0]  state_addr,
  output logic         state_done,
  // history and parameter load
  input  logic         load_start,
  input  logic         load_hist,
  input  logic [31:0]  load_addr,
  output logic         load_done,
  // write ordering check
  output logic [31:0]  state_check_addr,
  input  logic         state_pending,
  output logic [31:0]  load_check_addr,
  input  logic         load_pending,
  // L2 read request
  output logic         l2_rd_req_valid,
  input  logic         l2_rd_req_ready,
  output logic [31:0]  l2_rd_req_addr,
  output logic [7:0]   l2_rd_req_tag,
  // L2 read response
  input  logic         l2_rd_rsp_valid,
  output logic         l2_rd_rsp_ready,
  input  logic [255:0] l2_rd_rsp_data,
  input  logic [7:0]   l2_rd_rsp_tag,
  // page-in links
  output logic [3:0]   pg_valid,
  output logic [63:0]  pg_data [4],
  input  logic [3:0]   pg_credit,
  // history and parameter writes
  output logic         hist_wr_valid,
  input  logic         hist_wr_ready,
  output logic         param_wr_valid,
  input  logic         param_wr_ready,
  output logic [6:0]   load_wr_index,
  output logic         load_capture,
  output logic [255:0] load_data,
  // counters
  output logic [6:0]   rd_outstanding,
  output logic         stale
);

  import ssm_pkg::*;

  localparam logic [3:0] STREAM_STATE = 4'd0;
  localparam logic [3:0] STREAM_HIST = 4'd1;
  localparam logic [3:0] STREAM_PARAM = 4'd2;

  // page-in stages: two at one lane, one per partition at two and three lanes
  localparam int STAGES = (LANES == 1) ? 2 : 4;

  // Image beat of the n-th parameter beat loaded. At one lane the load follows
  // the image. At two and three lanes the front end starts a convolution
  // before the load has ended, so the load brings A and D (beat 120) first,
  // then the B and C weights and biases in eight pairs of groups, the five
  // beats 24t + 16 + j of the blocks t = 0 to 4 for groups 32 + 2j and 33 + 2j,
  // then the x weights and biases in four quarters. Quarter j holds the
  // groups 8h + 2j and 8h + 2j + 1 of every head h, which the x beats of quads
  // 4j to 4j+3 use, that is beat 24t + 4h + j of each block t.
  function automatic logic [6:0] param_beat(input logic [6:0] n);
    int k;
    if (LANES == 1) begin
      return n;
    end
    if (n == 7'd0) begin
      return 7'd120;
    end
    if (n <= 7'd40) begin
      k = int'(n) - 1;
      return 7'(24 * (k % 5) + 16 + k / 5);
    end
    k = int'(n) - 41;
    return 7'(24 * ((k % 20) / 4) + 4 * (k % 4) + k / 20);
  endfunction

  // request side state
  logic [31:5] state_base;
  logic [31:5] load_base;
  logic [31:5] rd_addr;
  logic [1:0]  rd_stream;
  logic [11:0] pick_offset;
  logic [1:0]  pick_stream;
  logic [13:0] slice_entry;
  logic [31:5] slice_addr;
  logic        req_valid;
  logic        req_accept;
  logic        req_accepted;
  logic        rsp_answered;
  logic        req_slot;
  logic        req_room;
  logic        slice_room;
  logic        state_active;
  logic        state_wait;
  logic [11:0] state_issued;
  logic        load_active;
  logic        load_wait;
  logic        load_with_hist;
  logic [6:0]  hist_issued;
  logic [6:0]  param_issued;
  logic        last_load;
  logic        state_can;
  logic        load_can;
  logic        hist_can;
  logic        pick_state;
  logic        pick_load;

  // response port
  logic         port_rsp_accept;
  logic         port_rsp_fresh;
  logic         rsp_load;
  logic         rsp_hist;

  // response side state
  logic         rsp_ready_q;
  logic         rsp_fresh;
  logic [1:0]   state_part;
  logic [1:0]   state_part_next;
  logic [3:0]   stage_load;
  logic [STAGES-1:0] stage_take_next;
  logic [11:0]  state_received;
  logic         state_beat;
  logic [STAGES-1:0] stage_idle;
  logic         load_valid;
  logic         load_valid_next;
  logic         load_param;
  logic         load_taken;
  logic [6:0]   hist_written;
  logic [6:0]   param_written;

  // kind of each open request, set for a load beat
  logic [63:0]  kind_ring;
  logic [6:0]   kind_write;
  logic [6:0]   kind_read;
  logic [6:0]   kind_read_next;
  logic [6:0]   kind_read_step;
  logic         empty_is_load;
  logic         next_is_load_held;
  logic         next_is_load_step;
  logic         load_waits;
  logic         ready_held;
  logic         ready_step;
  logic         free_held;
  logic         free_step;
  logic [STAGES-1:0] take_state_q;
  logic         take_load_q;
  logic [STAGES-1:0] stage_capture;

  assign l2_rd_req_valid = req_valid & port_active;
  assign l2_rd_req_addr = {rd_addr, 5'd0};
  assign l2_rd_req_tag = {generation, 2'd0, rd_stream};
  assign req_accept = l2_rd_req_valid & l2_rd_req_ready;
  // Register every response at the port straight into the register that
  // the next one by request order is for, a page-in stage or the load
  // register. The data enables come from flip-flops that predict that
  // register and find it free, so the port's valid is their only late term.
  // The generation compare of the tag acts only on the narrow control
  // (stage counts, load valid, kind pointer, ready). A stale response then
  // overwrites a data register that is free at that edge, its last flit
  // leaving or its beat written, and sets no valid, so it is dropped.
  assign l2_rd_rsp_ready = port_active && rsp_ready_q;
  assign port_rsp_accept = l2_rd_rsp_valid && l2_rd_rsp_ready;
  assign port_rsp_fresh = l2_rd_rsp_tag[7:4] == generation;
  assign rsp_fresh = port_rsp_accept && port_rsp_fresh;
  assign rsp_hist = l2_rd_rsp_tag[3:0] == STREAM_HIST;

  always_ff @(posedge clk) begin
    if (l2_init) begin
      stale <= 1'b0;
    end else begin
      stale <= port_rsp_accept && (!port_rsp_fresh || hold);
    end
  end

  assign state_check_addr = {state_base, 5'd0};
  assign load_check_addr = {load_base, 5'd0};

  // The sequencer holds each job's base from the cycle after its start until
  // the next start.
  assign state_base = state_addr[31:5];
  assign load_base = load_addr[31:5];

  always_ff @(posedge clk) begin
    if (!rst && state_active && !$past(state_start)) begin
      assert (state_addr == $past(state_addr));
    end
    if (!rst && load_active && !$past(load_start)) begin
      assert (load_addr == $past(load_addr));
    end
  end

  // hold requests after a core reset until the older ones are answered
  // Every response taken while requests are held answers an older request,
  // whatever its generation, because the generation wraps after 16 core
  // resets. The response control below therefore stays cleared while hold
  // is set, so that the tag compare, which comes late in the cycle, needs no
  // hold term.
  always_ff @(posedge clk) begin
    if (rst || mbist_mode) begin
      hold <= 1'b1;
    end else if (rd_outstanding == 7'd0 && wr_outstanding == 7'd0) begin
      hold <= 1'b0;
    end
  end

  // count outstanding reads through a core reset
  // Count from registered strobes, because the port's ready and valid come
  // too late for the adder. The pick adds the accept still in flight.
  always_ff @(posedge clk) begin
    if (l2_init) begin
      req_accepted <= 1'b0;
      rsp_answered <= 1'b0;
    end else begin
      req_accepted <= req_accept;
      rsp_answered <= port_rsp_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_init) begin
      rd_outstanding <= 7'd0;
    end else if (req_accepted && !rsp_answered) begin
      rd_outstanding <= rd_outstanding + 7'd1;
    end else if (!req_accepted && rsp_answered) begin
      rd_outstanding <= rd_outstanding - 7'd1;
    end
  end

  // start and finish jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      state_active <= 1'b0;
      state_wait <= 1'b0;
      load_active <= 1'b0;
      load_wait <= 1'b0;
      load_with_hist <= 1'b0;
    end else begin
      if (state_start) begin
        state_active <= 1'b1;
        state_wait <= 1'b1;
      end else if (state_wait && !state_pending) begin
        state_wait <= 1'b0;
      end else if (state_done) begin
        state_active <= 1'b0;
      end
      if (load_start) begin
        load_active <= 1'b1;
        load_wait <= 1'b1;
        load_with_hist <= load_hist;
      end else if (load_wait && !load_pending) begin
        load_wait <= 1'b0;
      end else if (load_done) begin
        load_active <= 1'b0;
      end
    end
  end

  // choose the next read, at most one load beat in two requests
  // Count the request in the port register and the accept not yet counted as
  // outstanding, so that the pick needs no port ready.
  assign req_room = (rd_outstanding + {6'd0, req_accepted} + {6'd0, req_valid}) < 7'd64;
  assign req_slot = slice_room && !hold && req_room;
  assign state_can = state_active && !state_wait && (state_issued != 12'd2048);
  assign hist_can = load_with_hist && (hist_issued != 7'(HISTORY_BEATS));
  assign load_can = load_active && !load_wait && (hist_can || (param_issued != 7'(PARAM_BEATS)));
  assign pick_load = req_slot && load_can && (!last_load || !state_can);
  assign pick_state = req_slot && state_can && !pick_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_load <= 1'b0;
    end else if (pick_state || pick_load) begin
      last_load <= pick_load;
    end
  end

  always_comb begin
    if (pick_state) begin
      pick_offset = {1'b0, state_issued[1:0], state_issued[10:2]};
      pick_stream = 2'(STREAM_STATE);
    end else if (hist_can) begin
      pick_offset = 12'h800 + {5'd0, hist_issued};
      pick_stream = 2'(STREAM_HIST);
    end else begin
      pick_offset = 12'h880 + {5'd0, param_beat(param_issued)};
      pick_stream = 2'(STREAM_PARAM);
    end
  end

  // register the request at the port, with a skid entry for a late ready
  // The skid entry keeps the offset in the job, and the base is added on the
  // way into the port register. Both bases stay unchanged until every
  // request of their job has been answered.
  assign slice_addr = ((slice_entry[13:12] == 2'(STREAM_STATE)) ? state_base : load_base) + {15'd0, slice_entry[11:0]};

  ssm_l2_slice #(
    .WIDTH       (29),
    .ENTRY_WIDTH (14)
  ) u_slice (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (pick_state || pick_load),
    .in_data    ({pick_stream, pick_offset}),
    .room       (slice_room),
    .entry      (slice_entry),
    .entry_port ({slice_entry[13:12], slice_addr}),
    .out_valid  (req_valid),
    .out_data   ({rd_stream, rd_addr}),
    .out_take   (req_accept)
  );

  // count issued beats
  always_ff @(posedge clk) begin
    if (rst || state_start) begin
      state_issued <= 12'd0;
    end else if (pick_state) begin
      state_issued <= state_issued + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      hist_issued <= 7'd0;
      param_issued <= 7'd0;
    end else if (pick_load && hist_can) begin
      hist_issued <= hist_issued + 7'd1;
    end else if (pick_load) begin
      param_issued <= param_issued + 7'd1;
    end
  end

  // record the kind of every accepted request
  always_ff @(posedge clk) begin
    if (req_accept) begin
      kind_ring[kind_write[5:0]] <= (l2_rd_req_tag[3:0] != STREAM_STATE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      kind_write <= 7'd0;
      kind_read <= 7'd0;
    end else begin
      if (req_accept) begin
        kind_write <= kind_write + 7'd1;
      end
      kind_read <= kind_read_next;
    end
  end

  // Responses of older generations are dropped without a kind entry, because
  // the ring restarts empty at the core reset.
  assign kind_read_next = kind_read + (rsp_fresh ? 7'd1 : 7'd0);

  // Look up the next response's kind both with and without a fresh response
  // now, and choose at the flop. rsp_fresh comes from the port's tag compare
  // late in the cycle, and looking up after the increment missed setup by
  // 128 ps after the clock tree. An empty ring takes the kind of the request
  // accepted now.
  assign kind_read_step = kind_read + 7'd1;
  assign empty_is_load = req_accept && (l2_rd_req_tag[3:0] != STREAM_STATE);
  assign next_is_load_held = (kind_read == kind_write) ? empty_is_load : kind_ring[kind_read[5:0]];
  assign next_is_load_step = (kind_read_step == kind_write) ? empty_is_load : kind_ring[kind_read_step[5:0]];

  // steer fresh responses
  assign state_part_next = state_part + ((rsp_fresh && !rsp_load) ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      state_part <= 2'd0;
    end else begin
      state_part <= state_part_next;
    end
  end

  always_comb begin
    stage_load = 4'd0;
    if (rsp_fresh && !rsp_load) begin
      stage_load[state_part] = 1'b1;
    end
  end

  if (STAGES == 2) begin : g_capture_pairs
    assign stage_capture[0] = l2_rd_rsp_valid && port_active && take_state_q[0];
    assign stage_capture[1] = l2_rd_rsp_valid && port_active && take_state_q[1];
  end else begin : g_capture_parts
    for (genvar part = 0; part < 4; part++) begin : g_part
      assign stage_capture[part] = l2_rd_rsp_valid && port_active && take_state_q[part];
    end
  end

  // Stage state beats in two registers, one for partitions 0 and 2 and one for
  // 1 and 3, taking turns. At one lane the partitions take half a beat a cycle
  // in all, which is what two registers of four flits deliver. The loop is
  // empty at two and three lanes.
  for (genvar pair = 0; pair < 4 - STAGES; pair++) begin : g_stage
    ssm_dma_pgin #(
      .DEPTH (PGIN_DEPTH)
    ) u_stage (
      .clk         (clk),
      .rst         (rst || hold),
      .load        (stage_load[pair] || stage_load[pair+2]),
      .capture     (stage_capture[pair]),
      .beat        (l2_rd_rsp_data),
      .take_next   (stage_take_next[pair]),
      .flit_valid  ({pg_valid[pair+2], pg_valid[pair]}),
      .flit_data   (pg_data[pair]),
      .credit      ({pg_credit[pair+2], pg_credit[pair]}),
      .idle        (stage_idle[pair])
    );

    assign pg_data[pair+2] = pg_data[pair];
  end

  // At two and three lanes a paged pass needs more than half a beat a cycle,
  // so each partition has a register of its own, and the four deliver a beat
  // a cycle, the read port's rate.
  if (STAGES == 4) begin : g_parts
    for (genvar part = 0; part < 4; part++) begin : g_stage
      ssm_dma_pgin_part #(
        .DEPTH (PGIN_DEPTH)
      ) u_stage (
        .clk         (clk),
        .rst         (rst || hold),
        .load        (stage_load[part]),
        .capture     (stage_capture[part]),
        .beat        (l2_rd_rsp_data),
        .take_next   (stage_take_next[part]),
        .flit_valid  (pg_valid[part]),
        .flit_data   (pg_data[part]),
        .credit      (pg_credit[part]),
        .idle        (stage_idle[part])
      );
    end
  end

  // Finish the page-in when all its beats are in and every stage is idle.
  // Every partition then has its 2,048 flits and has returned every credit,
  // because a page-in starts with the stages idle and sends each partition
  // exactly 512 beats.
  // Count from a registered strobe, because the tag compare comes too late
  // for the adder. The count then trails by a cycle, which never delays
  // state_done: the last beat's four flits and their credits take longer.
  always_ff @(posedge clk) begin
    if (rst || hold || state_start) begin
      state_beat <= 1'b0;
    end else begin
      state_beat <= rsp_fresh && !rsp_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state_start) begin
      state_received <= 12'd0;
    end else if (state_beat) begin
      state_received <= state_received + 12'd1;
    end
  end

  assign state_done = state_active && !state_wait && (state_received == 12'd2048) && (&stage_idle);

  always_ff @(posedge clk) begin
    if (!rst && state_start) begin
      assert (&stage_idle);
      assert (!state_active || state_done);
    end
  end

  // hold one history or parameter beat for the token path
  assign hist_wr_valid = load_valid && !load_param;
  assign param_wr_valid = load_valid && load_param;
  assign load_taken = (hist_wr_valid && hist_wr_ready) || (param_wr_valid && param_wr_ready);

  always_comb begin
    load_valid_next = load_valid && !load_taken;
    if (rsp_fresh && rsp_load) begin
      load_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_valid_next;
    end
  end

  // A load beat is taken only after the one before it has been written, so
  // the write counts give its index. A count of received beats would put an
  // adder behind the tag compare, which comes late from the port.
  always_ff @(posedge clk) begin
    if (rsp_fresh && rsp_load) begin
      load_param <= !rsp_hist;
      load_wr_index <= rsp_hist ? hist_written : param_beat(param_written);
    end
  end

  // The token path registers the beat itself, in the history write-data
  // register, which holds it until the write.
  assign load_capture = l2_rd_rsp_valid && port_active && take_load_q;
  assign load_data = l2_rd_rsp_data;

  always_ff @(posedge clk) begin
    if (rst || hold || load_start) begin
      hist_written <= 7'd0;
      param_written <= 7'd0;
    end else begin
      if (hist_wr_valid && hist_wr_ready) begin
        hist_written <= hist_written + 7'd1;
      end
      if (param_wr_valid && param_wr_ready) begin
        param_written <= param_written + 7'd1;
      end
    end
  end

  assign load_done = load_active && !load_wait
                   && (hist_written == (load_with_hist ? 7'(HISTORY_BEATS) : 7'd0))
                   && (param_written == 7'(PARAM_BEATS));

  // Predict the response ready from the kind of the next response, so that a
  // state beat never waits behind a parameter write. A load beat is taken
  // only while no earlier one waits, never in the cycle in which the earlier
  // one is written, because the token path writes it from the register that
  // the next beat is loaded into.
  // Form it both ways too. A fresh load beat fills the load register, and a
  // fresh state beat moves the turn to the next stage. Neither way asks a
  // stage that is loaded in this cycle, so take_next ignores its own load.
  assign load_waits = load_valid && !load_taken;

  if (STAGES == 2) begin : g_free_pairs
    assign free_held = next_is_load_held ? !load_waits : stage_take_next[state_part[0]];
    assign free_step = next_is_load_step ? !rsp_load && !load_waits
                                         : stage_take_next[state_part[0] ^ !rsp_load];
  end else begin : g_free_parts
    logic [1:0] turn_step;

    assign turn_step = state_part + {1'b0, !rsp_load};
    assign free_held = next_is_load_held ? !load_waits : stage_take_next[state_part];
    assign free_step = next_is_load_step ? !rsp_load && !load_waits
                                         : stage_take_next[turn_step];
  end
  assign ready_held = hold || free_held;
  assign ready_step = hold || free_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_ready_q <= 1'b0;
      rsp_load <= 1'b0;
    end else begin
      rsp_load <= rsp_fresh ? next_is_load_step : next_is_load_held;
      rsp_ready_q <= rsp_fresh ? ready_step : ready_held;
    end
  end

  // predict the data register of the next response
  // Leave these out while the read side holds, because every response then
  // answers a request from before the core reset.
  if (STAGES == 2) begin : g_take_pairs
    always_ff @(posedge clk) begin
      if (rst || hold) begin
        take_state_q <= 2'd0;
        take_load_q <= 1'b0;
      end else if (rsp_fresh) begin
        take_load_q <= next_is_load_step && free_step;
        take_state_q[0] <= !next_is_load_step && free_step && (state_part[0] != rsp_load);
        take_state_q[1] <= !next_is_load_step && free_step && (state_part[0] == rsp_load);
      end else begin
        take_load_q <= next_is_load_held && free_held;
        take_state_q[0] <= !next_is_load_held && free_held && !state_part[0];
        take_state_q[1] <= !next_is_load_held && free_held && state_part[0];
      end
    end
  end else begin : g_take_parts
    always_ff @(posedge clk) begin
      if (rst || hold) begin
        take_state_q <= '0;
        take_load_q <= 1'b0;
      end else if (rsp_fresh) begin
        take_load_q <= next_is_load_step && free_step;
        for (int part = 0; part < 4; part++) begin
          take_state_q[part] <= !next_is_load_step && free_step && (g_free_parts.turn_step == 2'(part));
        end
      end else begin
        take_load_q <= next_is_load_held && free_held;
        for (int part = 0; part < 4; part++) begin
          take_state_q[part] <= !next_is_load_held && free_held && (state_part == 2'(part));
        end
      end
    end
  end

  // check the predicted destination against the tag
  always_ff @(posedge clk) begin
    if (!rst && !hold && rsp_fresh) begin
      assert (rsp_load == (l2_rd_rsp_tag[3:0] != STREAM_STATE));
      assert (rsp_load ? take_load_q : take_state_q[state_part % STAGES]);
      assert (!rsp_load || rsp_hist == (load_with_hist && hist_written != 7'(HISTORY_BEATS)));
      assert (!rsp_load || !load_valid);
    end
    if (!rst) begin
      assert (!(take_load_q && take_state_q != '0));
      assert ($onehot0(take_state_q));
      assert (!(take_load_q || take_state_q != '0) || rsp_ready_q);
    end
  end

endmodule
