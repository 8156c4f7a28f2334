// Paging DMA write side

module ssm_dma_wr #(
  parameter int PGOUT_FLITS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         l2_init,
  input  logic         port_active,
  input  logic [3:0]   generation,
  input  logic         hold,
  // state page-out streams, one a pass or flush
  input  logic         stream_push,
  input  logic [31:0]  stream_addr,
  output logic         stream_full,
  output logic         stream_busy,
  // history page-out
  input  logic         hist_start,
  input  logic [31:0]  hist_addr,
  output logic         hist_done,
  output logic         hist_rd_valid,
  input  logic         hist_rd_ready,
  output logic [6:0]   hist_rd_index,
  input  logic         hist_rd_data_valid,
  input  logic [255:0] hist_rd_data,
  // write ordering check
  input  logic [31:0]  check_addr [3],
  output logic [2:0]   pending,
  // page-out links
  input  logic [3:0]   pg_valid,
  input  logic [63:0]  pg_data [4],
  output logic [3:0]   pg_credit,
  // L2 write request
  output logic         l2_wr_req_valid,
  input  logic         l2_wr_req_ready,
  output logic [31:0]  l2_wr_req_addr,
  output logic [255:0] l2_wr_req_data,
  output logic [7:0]   l2_wr_req_tag,
  // L2 write response
  input  logic         l2_wr_rsp_valid,
  output logic         l2_wr_rsp_ready,
  input  logic [7:0]   l2_wr_rsp_tag,
  // counters
  input  logic         rd_stale,
  output logic [31:0]  stale_count,
  output logic [6:0]   wr_outstanding
);

  localparam logic [3:0] STREAM_STATE = 4'd0;
  localparam logic [3:0] STREAM_HIST = 4'd1;

  // stream queue
  logic         stream_valid [2];
  logic [31:5]  stream_base [2];
  logic         push_slot;
  logic [3:0]   finished [2];
  logic         retire [2];

  // per partition beats
  logic [3:0]   beat_valid;
  logic [255:0] beat_data [4];
  logic [3:0]   beat_take;
  logic [3:0]   beat_pop;
  logic [3:0]   beat_ready;
  logic [8:0]   beat_index [4];
  logic         part_slot [4];
  logic [31:5]  part_addr [4];

  // history page-out
  logic         hist_active;
  logic [31:5]  hist_base;
  logic [6:0]   hist_requested;
  logic [6:0]   hist_written;
  logic         hist_in_flight;
  logic         hist_full;
  logic         hist_can;

  // picks
  logic         wr_slot;
  logic         wr_room;
  logic [6:0]   wr_queued;
  logic         wr_space;
  logic         last_hist;
  logic         pick_hist;
  logic         pick_state;
  logic [1:0]   pick_part;
  logic [4:0]   pick_select;
  logic [31:5]  pick_addr;
  logic [1:0]   round_robin;
  logic [6:0]   written;
  logic [6:0]   answered;

  // registered pick, one select bit per partition and one for history
  logic         copy_valid;
  logic [4:0]   copy_select;
  logic [31:5]  copy_addr;
  logic [255:0] copy_data;

  // write port
  logic         wr_valid;
  logic         wr_load;
  logic         copy_move;
  logic         copy_released;
  logic         release_early;
  logic         wr_accept;
  logic         wr_accepted;
  logic         wr_answered;
  logic         wr_hist;
  logic [31:5]  wr_addr;
  logic [255:0] wr_data;
  logic         rsp_accept;
  logic         rsp_fresh;
  logic         rsp_stale;

  // recently finished writers, for the page-in ordering rule
  logic         recent_valid [3];
  logic [31:5]  recent_base [3];
  logic [6:0]   recent_mark [3];

  assign l2_wr_req_valid = wr_valid & port_active;
  assign l2_wr_req_addr = {wr_addr, 5'd0};
  assign l2_wr_req_data = wr_data;
  assign l2_wr_req_tag = {generation, wr_hist ? STREAM_HIST : STREAM_STATE};
  assign wr_accept = l2_wr_req_valid & l2_wr_req_ready;
  assign l2_wr_rsp_ready = port_active;
  assign rsp_accept = l2_wr_rsp_valid & l2_wr_rsp_ready;

  // register the response's generation check
  // Every response taken while requests are held after a core reset is an
  // older one, whatever its generation, because the generation wraps.
  always_ff @(posedge clk) begin
    if (l2_init) begin
      rsp_fresh <= 1'b0;
      rsp_stale <= 1'b0;
    end else begin
      rsp_fresh <= rsp_accept && (l2_wr_rsp_tag[7:4] == generation) && !hold;
      rsp_stale <= rsp_accept && ((l2_wr_rsp_tag[7:4] != generation) || hold);
    end
  end

  // count outstanding writes through a core reset
  // Count from registered strobes, because the port's ready and valid come
  // too late for the adder. The pick adds the accept still in flight.
  always_ff @(posedge clk) begin
    if (l2_init) begin
      wr_accepted <= 1'b0;
    end else begin
      wr_accepted <= wr_accept;
    end
  end

  assign wr_answered = rsp_fresh || rsp_stale;

  always_ff @(posedge clk) begin
    if (l2_init) begin
      wr_outstanding <= 7'd0;
    end else if (wr_accepted && !wr_answered) begin
      wr_outstanding <= wr_outstanding + 7'd1;
    end else if (!wr_accepted && wr_answered) begin
      wr_outstanding <= wr_outstanding - 7'd1;
    end
  end

  // count stale responses, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_count <= 32'd0;
    end else if (stale_count < 32'hFFFF_FFFE) begin
      stale_count <= stale_count + {31'd0, rd_stale} + {31'd0, rsp_stale};
    end else if (rd_stale || rsp_stale) begin
      stale_count <= 32'hFFFF_FFFF;
    end
  end

  // queue page-out streams
  assign stream_full = stream_valid[0] && stream_valid[1];
  assign stream_busy = stream_valid[0] || stream_valid[1] || copy_valid || wr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid[0] <= 1'b0;
      stream_valid[1] <= 1'b0;
      push_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (retire[s]) begin
          stream_valid[s] <= 1'b0;
        end
      end
      if (stream_push) begin
        stream_valid[push_slot] <= 1'b1;
        push_slot <= !push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_push) begin
      stream_base[push_slot] <= stream_addr[31:5];
    end
  end

  // buffer the partitions' flits into beats
  for (genvar p = 0; p < 4; p++) begin : g_part
    ssm_dma_pgout #(
      .FLITS (PGOUT_FLITS)
    ) u_buffer (
      .clk           (clk),
      .rst           (rst),
      .flit_valid    (pg_valid[p]),
      .flit_data     (pg_data[p]),
      .credit        (pg_credit[p]),
      .beat_valid    (beat_valid[p]),
      .beat_data     (beat_data[p]),
      .take          (beat_take[p]),
      .pop           (beat_pop[p]),
      .release_slots ((beat_take[p] && release_early) || (beat_pop[p] && !copy_released))
    );

    assign beat_ready[p] = beat_valid[p] && stream_valid[part_slot[p]];
    assign beat_take[p] = pick_state && (pick_part == 2'(p));
    assign beat_pop[p] = copy_move && copy_select[p];
    assign part_addr[p] = stream_base[part_slot[p]] + {16'd0, 2'(p), beat_index[p]};

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_index[p] <= 9'd0;
        part_slot[p] <= 1'b0;
      end else if (beat_take[p]) begin
        beat_index[p] <= beat_index[p] + 9'd1;
        if (beat_index[p] == 9'd511) begin
          part_slot[p] <= !part_slot[p];
        end
      end
    end
  end

  // retire a stream when every partition has passed it
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      retire[s] = stream_valid[s] && (finished[s] == 4'hF);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finished[0] <= 4'd0;
      finished[1] <= 4'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (retire[s]) begin
          finished[s] <= 4'd0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (beat_take[p] && beat_index[p] == 9'd511) begin
          finished[part_slot[p]][p] <= 1'b1;
        end
      end
    end
  end

  // request one history beat at a time
  // A history beat that waits in the copy register is still read from the
  // token path, so the next read waits until the beat has moved on.
  assign hist_can = hist_active && (hist_requested != 7'(ssm_pkg::HISTORY_BEATS))
                  && !hist_rd_valid && !hist_in_flight && !hist_full
                  && !(copy_valid && copy_select[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_active <= 1'b0;
      hist_rd_valid <= 1'b0;
      hist_requested <= 7'd0;
      hist_in_flight <= 1'b0;
    end else begin
      if (hist_start) begin
        hist_active <= 1'b1;
        hist_requested <= 7'd0;
      end else if (hist_done) begin
        hist_active <= 1'b0;
      end
      if (hist_rd_valid && hist_rd_ready) begin
        hist_rd_valid <= 1'b0;
      end else if (hist_can) begin
        hist_rd_valid <= 1'b1;
        hist_rd_index <= hist_requested;
        hist_requested <= hist_requested + 7'd1;
      end
      if (hist_rd_valid && hist_rd_ready) begin
        hist_in_flight <= 1'b1;
      end else if (hist_rd_data_valid) begin
        hist_in_flight <= 1'b0;
      end
    end
  end

  // The sequencer holds the history base while the page-out runs.
  assign hist_base = hist_addr[31:5];

  always_ff @(posedge clk) begin
    if (!rst && hist_active && !$past(hist_start)) begin
      assert (hist_addr == $past(hist_addr));
    end
  end

  // The token path holds the returned history beat until the next history
  // read, so the write port copies it from there.
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_full <= 1'b0;
    end else if (hist_rd_data_valid) begin
      hist_full <= 1'b1;
    end else if (pick_hist) begin
      hist_full <= 1'b0;
    end
  end

  // arbitrate the write port, at most one history beat in two
  // Pick only while the copy register is empty or sure to move into the port
  // register at this edge. At most one write then waits behind the port, and
  // it counts as outstanding for the limit of 64.
  assign wr_space = !(wr_valid && copy_valid);
  assign wr_queued = wr_outstanding + {6'd0, wr_accepted} + {6'd0, wr_valid || copy_valid};
  assign wr_room = wr_queued < 7'd64;
  assign wr_slot = wr_space && !hold && wr_room;

  always_comb begin
    pick_part = round_robin;
    for (int k = 3; k >= 0; k--) begin
      if (beat_ready[2'(round_robin + 2'(k))]) begin
        pick_part = 2'(round_robin + 2'(k));
      end
    end
  end

  assign pick_hist = wr_slot && hist_full && (!last_hist || beat_ready == 4'd0);
  assign pick_state = wr_slot && !pick_hist && (beat_ready != 4'd0);

  always_comb begin
    pick_select = 5'd0;
    if (pick_hist) begin
      pick_select[4] = 1'b1;
      pick_addr = hist_base + 27'h000_0800 + {20'd0, hist_written};
    end else begin
      pick_select[3'(pick_part)] = 1'b1;
      pick_addr = part_addr[pick_part];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_hist <= 1'b0;
      round_robin <= 2'd0;
      hist_written <= 7'd0;
      written <= 7'd0;
    end else begin
      if (pick_hist || pick_state) begin
        last_hist <= pick_hist;
        written <= written + 7'd1;
      end
      if (pick_state) begin
        round_robin <= pick_part + 2'd1;
      end
      if (hist_start) begin
        hist_written <= 7'd0;
      end else if (pick_hist) begin
        hist_written <= hist_written + 7'd1;
      end
    end
  end

  // register the pick ahead of the data copy
  // The copy register keeps its pick until the port register takes it, while
  // the beat itself stays in its page-out buffer or in the token path.
  assign wr_load = !wr_valid || wr_accept;
  assign copy_move = copy_valid && wr_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= pick_hist || pick_state || (copy_valid && !wr_load);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_hist || pick_state) begin
      copy_select <= pick_select;
      copy_addr <= pick_addr;
      copy_released <= release_early;
    end
  end

  // release the slots of a picked beat
  // Release at the pick when the copy is sure to happen in the next cycle,
  // because a flit sent on the first credit reaches the slots three cycles
  // after that at the earliest. A pick that may wait behind the port releases
  // at the copy. Credits only at the copy would slow the pass by about 400
  // cycles, because the links then run short of credits.
  assign release_early = !copy_valid && (!wr_valid || wr_accept);

  // copy the picked beat into the port register
  // The select comes from flip-flops, because the beats cross the strip from
  // the page-out buffers and leave no time for the arbitration. The port's
  // ready comes late, so it only enables the port register, the pops and the
  // early releases.
  always_comb begin
    copy_data = hist_rd_data & {256{copy_select[4]}};
    for (int p = 0; p < 4; p++) begin
      copy_data = copy_data | (beat_data[p] & {256{copy_select[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (wr_load) begin
      wr_valid <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_move) begin
      wr_hist <= copy_select[4];
      wr_addr <= copy_addr;
      wr_data <= copy_data;
    end
  end

  assign hist_done = hist_active && pick_hist && (hist_written == 7'(ssm_pkg::HISTORY_BEATS - 1));

  // Count answered writes modulo 128. That is enough to find a marked write,
  // because at most 64 writes are outstanding.
  always_ff @(posedge clk) begin
    if (rst) begin
      answered <= 7'd0;
    end else if (rsp_fresh) begin
      answered <= answered + 7'd1;
    end
  end

  // Remember the last write of each finished stream, and of the last history
  // page-out, until it is answered. Entries 0 and 1 take streams, entry 2 history.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 3; r++) begin
        recent_valid[r] <= 1'b0;
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (recent_valid[r] && answered == recent_mark[r]) begin
          recent_valid[r] <= 1'b0;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (retire[s]) begin
          recent_valid[s] <= 1'b1;
          recent_base[s] <= stream_base[s];
          recent_mark[s] <= written;
        end
      end
      if (hist_done) begin
        recent_valid[2] <= 1'b1;
        recent_base[2] <= hist_base;
        recent_mark[2] <= written + 7'd1;
      end
    end
  end

  // flag an address that still has writes in progress
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      pending[c] = (hist_active && hist_base == check_addr[c][31:5]);
      for (int s = 0; s < 2; s++) begin
        if (stream_valid[s] && stream_base[s] == check_addr[c][31:5]) begin
          pending[c] = 1'b1;
        end
      end
      for (int r = 0; r < 3; r++) begin
        if (recent_valid[r] && recent_base[r] == check_addr[c][31:5]) begin
          pending[c] = 1'b1;
        end
      end
    end
  end

endmodule
