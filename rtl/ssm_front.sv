// Token front end

module ssm_front
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         tok_in_valid,
  output logic         tok_in_ready,
  input  logic [127:0] tok_in_data,
  input  logic         tok_in_last,
  input  logic         enable,
  input  logic         mbist_mode,
  output logic         error_framing,
  output logic         header_push,
  output logic [15:0]  header_ctx,
  output logic         front_set,
  input  logic [1:0]   set_free,
  output logic         alloc,
  output logic         a_valid,
  output logic [1:0]   a_head,
  output logic [31:0]  a_value,
  output logic         load_free,
  input  logic         hist_wr_valid,
  output logic         hist_wr_ready,
  input  logic [6:0]   hist_wr_index,
  input  logic         param_wr_valid,
  output logic         param_wr_ready,
  input  logic [6:0]   param_wr_index,
  input  logic         load_capture,
  input  logic [255:0] load_data,
  input  logic         load_done,
  output logic         hist_dirty,
  input  logic         hist_rd_valid,
  output logic         hist_rd_ready,
  input  logic [6:0]   hist_rd_index,
  output logic         hist_rd_data_valid,
  output logic [255:0] hist_rd_data,
  input  logic         hist_out_done,
  input  logic         param_read,
  input  logic [7:0]   param_read_addr,
  output logic         param_grant,
  input  logic         param_landing,
  output logic [127:0] param_rdata,
  input  logic [1:0]   gate_pass,
  input  logic [7:0]   gate_index,
  output logic         xz_alloc,
  output logic [5:0]   xz_alloc_base,
  output logic [63:0]  xz_alloc_z,
  input  logic         xz_room,
  output logic         bc_out_valid,
  output logic         bc_out_set,
  output logic [6:0]   bc_out_index,
  output logic         x_out_valid,
  output logic [15:0]  conv_out,
  output logic         silu_valid,
  output logic [31:0]  silu_value,
  input  logic         silu_grant,
  input  logic [15:0]  silu_result,
  input  logic         silu_result_valid,
  input  bist_op_t     bist,
  output logic [2:0]   bist_fail
);

  typedef enum logic [1:0] {
    HEAD = 2'd0,
    LOAD = 2'd1,
    PARAM = 2'd2,
    CONV = 2'd3
  } front_state_t;

  localparam logic [6:0] LAST_BEAT = 7'(TOKEN_BEATS - 1);
  // Sums wait for the shared SiLU, which the gate takes first. At two and
  // three lanes the gate's rounds of results are longer bursts, and a deeper
  // queue keeps the convolution going through them.
  localparam int QUEUE_DEPTH = (LANES == 1) ? 8 : 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // At two and three lanes the convolution bounds resident passes, so a
  // packet's parameters are read once A and D are written, and the weights
  // are written while the convolution runs, each group starting once its own
  // are in (see the parameter macro below and the block g_overlap). At one
  // lane the whole load comes first.
  localparam bit OVERLAP = LANES > 1;
  // beats of A and D, of a pair of B and C groups and of a quarter of the x
  // groups, in the order in which the DMA loads them at two and three lanes
  localparam int EARLY_BEATS = 1;
  localparam int BC_PAIR_BEATS = 5;
  localparam int BC_BEATS = 8 * BC_PAIR_BEATS;
  localparam int X_QUARTER_BEATS = 20;

  // words of the two register sets in the parameter macro
  localparam logic [7:0] D_WORD = 8'd242;
  localparam logic [7:0] STEP_WORD = 8'd244;

  front_state_t state;

  // port register
  logic         in_valid;
  logic [127:0] in_data;
  logic [6:0]   port_beat;
  logic         accept;
  logic         in_release;
  logic         in_valid_next;
  logic [6:0]   port_beat_next;

  // load window
  logic         load_seen;
  logic         dma_window;
  logic         param_high;
  logic [1:0]   packet;
  logic [2:0]   param_count;

  // next group
  logic         half;
  logic         last_half;
  logic         beat_is_x;
  logic [3:0]   bc_beat;
  logic [5:0]   x_beat;
  logic         last_x_beat;
  logic [3:0]   quad;
  logic [1:0]   head;
  logic [5:0]   param_group;
  logic         param_high_half;
  logic [4:0]   hist_group;
  logic [1:0]   hist_quarter;
  logic [1:0]   gate_lag;
  logic [7:0]   gate_needed;
  logic         x_entries_free;
  logic         beat_start;
  logic         conv_end;

  // group in fetch
  logic         fetch_busy;
  logic [3:0]   fetch_count;
  logic         fetch_done;
  logic [5:0]   fetch_param_group;
  logic         fetch_param_high;
  logic [4:0]   fetch_hist_group;
  logic [1:0]   fetch_hist_quarter;
  logic         fetch_half;
  logic         fetch_last_half;
  logic         fetch_last;
  logic [15:0]  hist_mask;

  // group in launch
  logic         launch_active;
  logic [3:0]   launch_count;
  logic [1:0]   term;
  logic [1:0]   channel;
  logic [1:0]   add_channel;
  logic         launch_param_high;
  logic [1:0]   launch_hist_quarter;
  logic         launch_last;
  logic [63:0]  beat_stage;
  logic [63:0]  bias_stage;
  logic [63:0]  weight3_stage;
  logic [63:0]  launch_param_half;
  logic [63:0]  weight_word;
  logic [63:0]  value_word;
  logic         first;
  logic [15:0]  bias;
  logic [15:0]  weight;
  logic [15:0]  value;
  logic [31:0]  conv_sum;

  // sums waiting for the shared SiLU
  logic [FP_MUL_LAT+FP_ADD_LAT-1:0] sum_pipe;
  logic [QUEUE_DEPTH-1:0][31:0] queue;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic [QUEUE_BITS:0]   reserved;
  logic         out_valid;
  logic [8:0]   out_count;
  logic         out_set;

  // memories
  logic         param_ce;
  logic         param_we;
  logic [7:0]   param_addr;
  logic [127:0] param_wdata;
  logic         hist0_ce;
  logic         hist0_we;
  logic [5:0]   hist0_addr;
  logic [255:0] hist_wdata;
  logic [255:0] hist_wdata_q;
  logic [255:0] hist0_rdata;
  logic         hist1_ce;
  logic         hist1_we;
  logic [5:0]   hist1_addr;
  logic [255:0] hist1_rdata;
  logic         dma_hist_write;
  logic         dma_hist_access;
  logic [6:0]   dma_hist_index;
  logic         dma_hist_macro;
  logic [5:0]   dma_hist_addr;
  logic [255:0] new_tap0;
  logic [255:0] new_tap1;
  logic [255:0] new_tap2;
  logic [RAM_RD_LAT-1:0] hist_read_pipe;
  logic [RAM_RD_LAT-2:0] hist_macro_pipe;
  logic         hist_select;

  // take token beats
  assign accept = tok_in_valid && tok_in_ready;
  if (!OVERLAP) begin : g_release
    assign in_release = (state == LOAD && load_seen && set_free[packet[0]])
                     || (fetch_busy && fetch_count == 4'd5 && fetch_last_half);
  end
  assign in_valid_next = (in_valid && !in_release) || accept;
  assign port_beat_next = accept ? (port_beat == LAST_BEAT ? 7'd0 : port_beat + 7'd1) : port_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      port_beat <= 7'd0;
      error_framing <= 1'b0;
      header_push <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      port_beat <= port_beat_next;
      error_framing <= accept && (tok_in_last != (port_beat == LAST_BEAT));
      header_push <= accept && port_beat == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= tok_in_data;
    end
  end

  // offer a beat only to an empty register
  // Beat 0 waits for enable, so CTRL.enable acts at packet boundaries only.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      tok_in_ready <= 1'b0;
    end else begin
      tok_in_ready <= !in_valid_next && (port_beat_next != 7'd0 || (enable && !mbist_mode));
    end
  end

  assign header_ctx = in_data[79:64];

  // sequence a packet
  if (!OVERLAP) begin : g_window
    assign dma_window = (state == HEAD || state == LOAD) && !load_seen;
  end
  assign load_free = dma_window && !hist_dirty;
  assign front_set = packet[0];

  if (!OVERLAP) begin : g_sequence
    always_ff @(posedge clk) begin
      if (rst) begin
        state <= HEAD;
        load_seen <= 1'b0;
        hist_dirty <= 1'b0;
        packet <= 2'd0;
        param_count <= 3'd0;
      end else begin
        if (load_done) begin
          load_seen <= 1'b1;
        end
        if (hist_out_done) begin
          hist_dirty <= 1'b0;
        end
        case (state)
          HEAD: begin
            if (in_valid) begin
              state <= LOAD;
            end
          end
          LOAD: begin
            if (load_seen && set_free[packet[0]]) begin
              state <= PARAM;
              load_seen <= 1'b0;
              param_count <= 3'd0;
            end
          end
          PARAM: begin
            param_count <= param_count + 3'd1;
            if (param_count == 3'd7) begin
              state <= CONV;
            end
          end
          CONV: begin
            if (conv_end) begin
              state <= HEAD;
              hist_dirty <= 1'b1;
              packet <= packet + 2'd1;
            end
          end
        endcase
      end
    end
  end

  // claim the register set
  // Packet k takes set k mod 2 (step, D and its half of the B/C buffer) only when the gate
  // has released the last row of pass k-2, whose lookups all ended before. Step and D are
  // copied to the set's own macro words and A leaves the macro next, before any weight is
  // read, so the macro can take the next packet's parameters as soon as this packet's
  // convolution has ended.
  if (!OVERLAP) begin : g_alloc
    assign alloc = state == LOAD && load_seen && set_free[packet[0]];
  end
  assign a_valid = state == PARAM && param_count[2];
  assign a_head = param_count[1:0];
  assign a_value = param_rdata[32*param_count[1:0] +: 32];

  // decode the next group
  // Every group covers four channels: a B or C beat is taken in two halves, an x beat whole.
  assign quad = x_beat[5:2];
  assign head = x_beat[1:0];
  assign last_half = beat_is_x || half;
  assign last_x_beat = beat_is_x && x_beat == 6'd63;
  assign param_group = beat_is_x ? {1'b0, head, quad[3:1]} : {2'b10, bc_beat};
  assign param_high_half = beat_is_x ? quad[0] : half;
  assign hist_group = beat_is_x ? {1'b0, head, quad[3:2]} : {2'b10, bc_beat[3:1]};
  assign hist_quarter = beat_is_x ? quad[1:0] : {bc_beat[0], half};

  // keep x/z entries until the gate has read them
  // An x beat of packet k overwrites rows 4q to 4q+3 of one head. It starts only when the
  // gate has read those rows for pass k-1, or has moved past pass k-1 altogether.
  assign gate_lag = gate_pass - packet + 2'd1;
  assign gate_needed = {quad, 2'b11, head};
  assign x_entries_free = gate_lag == 2'd1 || gate_lag == 2'd2 || (gate_lag == 2'd0 && gate_index > gate_needed);

  // start a group every 16 cycles at most
  // A group reserves its four places in the sum queue before it starts, so the queue never
  // overflows while the gate holds the shared SiLU.
  if (!OVERLAP) begin : g_beat_start
    assign beat_start = state == CONV && !fetch_done && (!fetch_busy || fetch_count == 4'd15) && in_valid
                     && reserved <= (QUEUE_BITS+1)'(QUEUE_DEPTH - 4) && (!beat_is_x || (x_entries_free && xz_room));
  end
  assign conv_end = launch_active && launch_count == 4'd15 && launch_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_is_x <= 1'b0;
      bc_beat <= 4'd0;
      x_beat <= 6'd0;
      half <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_count <= 4'd0;
      fetch_done <= 1'b0;
    end else begin
      if (beat_start) begin
        fetch_busy <= 1'b1;
        fetch_count <= 4'd0;
        half <= !last_half;
        if (last_x_beat) begin
          fetch_done <= 1'b1;
          beat_is_x <= 1'b0;
          bc_beat <= 4'd0;
          x_beat <= 6'd0;
        end else if (beat_is_x) begin
          x_beat <= x_beat + 6'd1;
        end else if (half) begin
          bc_beat <= bc_beat + 4'd1;
          beat_is_x <= bc_beat == 4'd15;
        end
      end else if (fetch_busy) begin
        fetch_count <= fetch_count + 4'd1;
        if (fetch_count == 4'd15) begin
          fetch_busy <= 1'b0;
        end
      end
      if (conv_end) begin
        fetch_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      fetch_param_group <= param_group;
      fetch_param_high <= param_high_half;
      fetch_hist_group <= hist_group;
      fetch_hist_quarter <= hist_quarter;
      fetch_half <= half;
      fetch_last_half <= last_half;
      fetch_last <= last_x_beat;
    end
  end

  assign xz_alloc = beat_start && beat_is_x;
  assign xz_alloc_base = {quad, head};
  assign xz_alloc_z = in_data[127:64];

  // stage operands
  // A group's reads land in the macro read registers in the order its terms use them, so
  // only the bias, the token input and the last weight need their own registers. The
  // bias and the last weight would otherwise be overwritten by the next group's reads.
  always_ff @(posedge clk) begin
    if (fetch_busy && fetch_count == 4'd3) begin
      bias_stage <= fetch_param_high ? param_rdata[127:64] : param_rdata[63:0];
    end
    if (fetch_busy && fetch_count == 4'd5) begin
      beat_stage <= fetch_half ? in_data[127:64] : in_data[63:0];
      launch_param_high <= fetch_param_high;
      launch_hist_quarter <= fetch_hist_quarter;
      launch_last <= fetch_last;
    end
    if (launch_active && launch_count == 4'd12) begin
      weight3_stage <= launch_param_half;
    end
  end

  // shift history by one token
  // Tap 0 takes tap 1, tap 1 takes tap 2 and tap 2 takes the token, in the four channels
  // of this group only. The quarter offset is a multiple of four, so element e of the token
  // lands in element e mod 4 of its group.
  assign hist_mask = 16'h000F << {fetch_hist_quarter, 2'b00};

  always_comb begin
    for (int element = 0; element < 16; element++) begin
      new_tap0[16*element +: 16] = hist_mask[element] ? hist1_rdata[16*element +: 16] : hist0_rdata[16*element +: 16];
      new_tap1[16*element +: 16] = hist_mask[element] ? hist0_rdata[16*element +: 16] : hist1_rdata[16*element +: 16];
      new_tap2[16*element +: 16] = hist_mask[element] ? beat_stage[16*(element%4) +: 16] : hist0_rdata[16*element +: 16];
    end
  end

  // issue one term a cycle, tap-major
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_active <= 1'b0;
      launch_count <= 4'd0;
    end else if (fetch_busy && fetch_count == 4'd5) begin
      launch_active <= 1'b1;
      launch_count <= 4'd0;
    end else if (launch_active) begin
      launch_count <= launch_count + 4'd1;
      if (launch_count == 4'd15) begin
        launch_active <= 1'b0;
      end
    end
  end

  assign term = launch_count[3:2];
  assign channel = launch_count[1:0];
  assign launch_param_half = launch_param_high ? param_rdata[127:64] : param_rdata[63:0];
  assign weight_word = launch_count > 4'd12 ? weight3_stage : launch_param_half;

  always_comb begin
    case (term)
      2'd1: value_word = hist1_rdata[64*launch_hist_quarter +: 64];
      2'd3: value_word = beat_stage;
      default: value_word = hist0_rdata[64*launch_hist_quarter +: 64];
    endcase
  end

  // The bias joins a channel's first product at the adder, FP_MUL_LAT cycles after the
  // launch, and the bias stage holds the group's biases until the next group's land.
  assign first = launch_active && term == 2'd0;
  assign add_channel = channel - 2'(FP_MUL_LAT);
  assign bias = bias_stage[16*add_channel +: 16];
  assign weight = weight_word[16*channel +: 16];
  assign value = value_word[16*channel +: 16];

  ssm_conv_datapath u_conv (
    .clk(clk),
    .first(first),
    .bias(bias),
    .weight(weight),
    .value(value),
    .sum(conv_sum)
  );

  // queue finished sums for the shared SiLU
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_pipe <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      sum_pipe <= {sum_pipe[FP_MUL_LAT+FP_ADD_LAT-2:0], launch_active && term == 2'd3};
      if (sum_pipe[FP_MUL_LAT+FP_ADD_LAT-1]) begin
        queue_write <= queue_write + QUEUE_BITS'(1);
      end
      if (silu_grant) begin
        queue_read <= queue_read + QUEUE_BITS'(1);
      end
      queue_count <= queue_count + {{QUEUE_BITS{1'b0}}, sum_pipe[FP_MUL_LAT+FP_ADD_LAT-1]} - {{QUEUE_BITS{1'b0}}, silu_grant};
      reserved <= reserved + (beat_start ? (QUEUE_BITS+1)'(4) : '0) - {{QUEUE_BITS{1'b0}}, silu_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_pipe[FP_MUL_LAT+FP_ADD_LAT-1]) begin
      queue[queue_write] <= conv_sum;
    end
  end

  assign silu_valid = queue_count != '0;
  assign silu_value = queue[queue_read];

  // route convolution outputs
  // Channels leave in launch order: B 0 to 63, C 0 to 63, then x in token order.
  assign conv_out = silu_result;
  assign out_valid = silu_result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= 9'd0;
      out_set <= 1'b0;
    end else begin
      if (out_valid) begin
        if (out_count == 9'(CHANNELS - 1)) begin
          out_count <= 9'd0;
          out_set <= !out_set;
        end else begin
          out_count <= out_count + 9'd1;
        end
      end
    end
  end

  assign bc_out_valid = out_valid && !out_count[8] && !out_count[7];
  assign bc_out_set = out_set;
  assign bc_out_index = out_count[6:0];
  assign x_out_valid = out_valid && (out_count[8] || out_count[7]);

  // map history beats to macros
  // Taps 0 and 2 share macro 0 (words 0 to 23 and 32 to 55), tap 1 is in macro 1.
  assign dma_hist_write = hist_wr_valid && hist_wr_ready;
  assign dma_hist_access = dma_hist_write || (hist_rd_valid && hist_rd_ready);
  assign dma_hist_index = dma_hist_write ? hist_wr_index : hist_rd_index;
  assign dma_hist_macro = dma_hist_index >= 7'd24 && dma_hist_index < 7'd48;
  assign dma_hist_addr = dma_hist_index < 7'd24 ? dma_hist_index[5:0]
                       : dma_hist_index < 7'd48 ? 6'(dma_hist_index - 7'd24)
                       : 6'(dma_hist_index - 7'd16);

  assign hist_wr_ready = load_free;
  assign hist_rd_ready = dma_window && !hist_wr_valid;
  if (!OVERLAP) begin : g_param_ready
    assign param_wr_ready = load_free && param_high;
  end

  // drive the history macros
  // Tap 0 is rewritten before the tap 2 word is read into the same read register, and
  // taps 1 and 2 are rewritten once both of their words are in. Tap 1 is written one
  // cycle after tap 2, because both macros take their write data from one register.
  // That register also holds each history and parameter beat of a load from its arrival
  // until its write, so it keeps its value unless it is loaded.
  always_comb begin
    hist0_ce = 1'b0;
    hist0_we = 1'b0;
    hist0_addr = {1'b0, fetch_hist_group};
    hist1_ce = 1'b0;
    hist1_we = 1'b0;
    hist1_addr = {1'b0, fetch_hist_group};
    hist_wdata = load_capture ? load_data : hist_wdata_q;
    if (fetch_busy) begin
      case (fetch_count)
        4'd3: begin
          hist0_ce = 1'b1;
          hist1_ce = 1'b1;
        end
        4'd6: begin
          hist0_ce = 1'b1;
          hist0_we = 1'b1;
          hist_wdata = new_tap0;
        end
        4'd8: begin
          hist0_ce = 1'b1;
          hist0_addr = {1'b1, fetch_hist_group};
        end
        4'd12: begin
          hist0_ce = 1'b1;
          hist0_we = 1'b1;
          hist0_addr = {1'b1, fetch_hist_group};
          hist_wdata = new_tap2;
        end
        4'd13: begin
          hist1_ce = 1'b1;
          hist1_we = 1'b1;
          hist_wdata = new_tap1;
        end
        default: begin
        end
      endcase
    end else if (dma_hist_access) begin
      hist0_ce = !dma_hist_macro;
      hist1_ce = dma_hist_macro;
      hist0_we = dma_hist_write;
      hist1_we = dma_hist_write;
      hist0_addr = dma_hist_addr;
      hist1_addr = dma_hist_addr;
    end
  end

  // return history reads
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_read_pipe <= '0;
    end else begin
      hist_read_pipe <= {hist_read_pipe[RAM_RD_LAT-2:0], hist_rd_valid && hist_rd_ready};
    end
  end

  always_ff @(posedge clk) begin
    hist_macro_pipe <= {hist_macro_pipe[RAM_RD_LAT-3:0], dma_hist_macro};
    if (hist_read_pipe[RAM_RD_LAT-2]) begin
      hist_select <= hist_macro_pipe[RAM_RD_LAT-2];
    end
  end

  // hold read data until the next read returns
  // The select moves only with a history read, and the read registers change only on
  // reads, so the DMA can take the data in any later cycle.
  assign hist_rd_data_valid = hist_read_pipe[RAM_RD_LAT-1];
  assign hist_rd_data = hist_select ? hist1_rdata : hist0_rdata;

  // drive the parameter macro
  // A parameter beat is two macro words. The low word is written in the first cycle of
  // the beat and the high word in the second, in which the beat is taken.
  if (!OVERLAP) begin : g_param_half
    always_ff @(posedge clk) begin
      if (rst) begin
        param_high <= 1'b0;
      end else if (param_wr_valid && load_free) begin
        param_high <= !param_high;
      end
    end
  end

  // Another reader gets the port only where its word lands in the read register unused:
  // at fetch counts 1 and 2, whose words land between the bias and the first weight, or
  // when no group is in fetch or launch and neither PARAM nor a write needs the port.
  if (!OVERLAP) begin : g_grant
    assign param_grant = param_read && state != PARAM && !alloc
                      && (fetch_busy ? fetch_count == 4'd1 || fetch_count == 4'd2
                                     : !launch_active && !(param_wr_valid && load_free));
  end

  if (!OVERLAP) begin : g_param_port
    always_comb begin
      param_ce = 1'b0;
      param_we = 1'b0;
      param_addr = 8'd0;
      param_wdata = param_high ? hist_wdata_q[255:128] : hist_wdata_q[127:0];
      if (state == PARAM) begin
        // read D and A, then copy D from the read register to its set's word
        case (param_count)
          3'd0: begin
            param_ce = 1'b1;
            param_addr = 8'd241;
          end
          3'd1: begin
            param_ce = 1'b1;
            param_addr = 8'd240;
          end
          3'd3: begin
            param_ce = 1'b1;
            param_we = 1'b1;
            param_addr = D_WORD + {7'd0, packet[0]};
            param_wdata = param_rdata;
          end
          default: begin
          end
        endcase
      end else if (fetch_busy) begin
        // Read the bias first, then one weight every four cycles, so that each weight lands
        // in the read register just as its term starts.
        case (fetch_count)
          4'd0: begin
            param_ce = 1'b1;
            param_addr = {2'b00, fetch_param_group} + 8'd192;
          end
          4'd3: begin
            param_ce = 1'b1;
            param_addr = {2'b00, fetch_param_group};
          end
          4'd7: begin
            param_ce = 1'b1;
            param_addr = {2'b00, fetch_param_group} + 8'd48;
          end
          4'd11: begin
            param_ce = 1'b1;
            param_addr = {2'b00, fetch_param_group} + 8'd96;
          end
          4'd15: begin
            param_ce = 1'b1;
            param_addr = {2'b00, fetch_param_group} + 8'd144;
          end
          default: begin
          end
        endcase
      end else if (alloc) begin
        param_ce = 1'b1;
        param_we = 1'b1;
        param_addr = STEP_WORD + {7'd0, packet[0]};
        param_wdata = {64'd0, in_data[63:0]};
      end else if (param_wr_valid && load_free) begin
        param_ce = 1'b1;
        param_we = 1'b1;
        param_addr = {param_wr_index, param_high};
      end
      if (param_grant) begin
        param_ce = 1'b1;
        param_addr = param_read_addr;
      end
    end
  end

  // Two and three lanes: the parameter load beside the convolution
  // The DMA loads A and D first, then the B and C weights and biases pair of
  // groups by pair, then the x weights and biases by quarter of quads (see
  // the DMA read side). The packet leaves LOAD once A and D are written, and
  // the rest of its load stays open until the DMA reports it done, writing
  // into the port cycles that the convolution leaves. Each group starts only
  // once its weights and bias are written: a B or C group once the beats of
  // its pair, an x group of quads 4j to 4j+3 once those of quarter j. The
  // next packet's load starts, as at one lane, after this convolution has
  // ended. The load's beats have their own register, because the
  // convolution writes the history taps through the history write-data
  // register. The statements below stand in for those of the blocks above
  // that are built only at one lane.
  if (OVERLAP) begin : g_overlap
    logic         load_ready;
    logic         load_open;
    logic [6:0]   params_written;
    logic [6:0]   params_needed;
    logic         params_in;
    logic         param_slot;
    logic         param_window;
    logic         param_write;
    logic [255:0] param_beat_q;

    assign in_release = (state == LOAD && load_ready && set_free[packet[0]])
                     || (fetch_busy && fetch_count == 4'd5 && fetch_last_half);
    assign load_ready = !load_open && (load_seen || params_written >= 7'(EARLY_BEATS));
    assign dma_window = (state == HEAD || state == LOAD) && !load_seen && !load_open;
    assign alloc = state == LOAD && load_ready && set_free[packet[0]];

    // count this packet's parameter beats; its load starts only after the
    // convolution before has ended
    always_ff @(posedge clk) begin
      if (rst || conv_end) begin
        params_written <= 7'd0;
      end else if (param_write && param_high) begin
        params_written <= params_written + 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        load_open <= 1'b0;
      end else if (alloc && !load_seen && !load_done) begin
        load_open <= 1'b1;
      end else if (load_done) begin
        load_open <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= HEAD;
        load_seen <= 1'b0;
        hist_dirty <= 1'b0;
        packet <= 2'd0;
        param_count <= 3'd0;
      end else begin
        if (load_done && !load_open) begin
          load_seen <= 1'b1;
        end
        if (hist_out_done) begin
          hist_dirty <= 1'b0;
        end
        case (state)
          HEAD: begin
            if (in_valid) begin
              state <= LOAD;
            end
          end
          LOAD: begin
            if (load_ready && set_free[packet[0]]) begin
              state <= PARAM;
              load_seen <= 1'b0;
              param_count <= 3'd0;
            end
          end
          PARAM: begin
            param_count <= param_count + 3'd1;
            if (param_count == 3'd7) begin
              state <= CONV;
            end
          end
          CONV: begin
            if (conv_end) begin
              state <= HEAD;
              hist_dirty <= 1'b1;
              packet <= packet + 2'd1;
            end
          end
        endcase
      end
    end

    assign params_needed = beat_is_x ? 7'(EARLY_BEATS + BC_BEATS + X_QUARTER_BEATS) + 7'(X_QUARTER_BEATS) * {5'd0, x_beat[5:4]}
                                     : 7'(EARLY_BEATS + BC_PAIR_BEATS) + 7'(BC_PAIR_BEATS) * {4'd0, bc_beat[3:1]};
    assign params_in = !load_open || params_written >= params_needed;
    assign beat_start = state == CONV && !fetch_done && (!fetch_busy || fetch_count == 4'd15) && in_valid
                     && reserved <= (QUEUE_BITS+1)'(QUEUE_DEPTH - 4) && (!beat_is_x || (x_entries_free && xz_room))
                     && params_in;

    // An open load writes where the convolution leaves the port: not at the
    // fetch counts that read or may grant a read, not in PARAM, and not where
    // another reader waits for an idle port.
    assign param_slot = (state != PARAM)
                     && (fetch_busy ? !(fetch_count inside {4'd0, 4'd1, 4'd2, 4'd3, 4'd7, 4'd11, 4'd15})
                                    : (launch_active || !param_read));
    assign param_window = !alloc && (load_free || (load_open && param_slot));
    assign param_write = param_wr_valid && param_window;
    assign param_wr_ready = param_window && param_high;

    always_ff @(posedge clk) begin
      if (load_capture) begin
        param_beat_q <= load_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        param_high <= 1'b0;
      end else if (param_write) begin
        param_high <= !param_high;
      end
    end

    assign param_grant = param_read && state != PARAM && !alloc
                      && (fetch_busy ? fetch_count == 4'd1 || fetch_count == 4'd2
                                     : !launch_active && !param_write);

    always_comb begin
      param_ce = 1'b0;
      param_we = 1'b0;
      param_addr = 8'd0;
      param_wdata = param_high ? param_beat_q[255:128] : param_beat_q[127:0];
      if (state == PARAM) begin
        // read D and A, then copy D from the read register to its set's word
        case (param_count)
          3'd0: begin
            param_ce = 1'b1;
            param_addr = 8'd241;
          end
          3'd1: begin
            param_ce = 1'b1;
            param_addr = 8'd240;
          end
          3'd3: begin
            param_ce = 1'b1;
            param_we = 1'b1;
            param_addr = D_WORD + {7'd0, packet[0]};
            param_wdata = param_rdata;
          end
          default: begin
          end
        endcase
      end else if (fetch_busy && fetch_count inside {4'd0, 4'd3, 4'd7, 4'd11, 4'd15}) begin
        // the convolution's reads, as at one lane
        param_ce = 1'b1;
        case (fetch_count)
          4'd0: param_addr = {2'b00, fetch_param_group} + 8'd192;
          4'd3: param_addr = {2'b00, fetch_param_group};
          4'd7: param_addr = {2'b00, fetch_param_group} + 8'd48;
          4'd11: param_addr = {2'b00, fetch_param_group} + 8'd96;
          default: param_addr = {2'b00, fetch_param_group} + 8'd144;
        endcase
      end else if (alloc) begin
        param_ce = 1'b1;
        param_we = 1'b1;
        param_addr = STEP_WORD + {7'd0, packet[0]};
        param_wdata = {64'd0, in_data[63:0]};
      end else if (param_write) begin
        param_ce = 1'b1;
        param_we = 1'b1;
        param_addr = {param_wr_index, param_high};
      end
      if (param_grant) begin
        param_ce = 1'b1;
        param_addr = param_read_addr;
      end
    end

    // an open load's write meets no other access, and the convolution ends
    // with every weight in
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(param_write && (param_grant || state == PARAM || alloc
                  || (fetch_busy && fetch_count inside {4'd0, 4'd3, 4'd7, 4'd11, 4'd15}))));
        assert (!(conv_end && load_open && params_written != 7'(PARAM_BEATS)));
      end
    end
  end

  // check that a granted read lands where no term or PARAM step reads the register
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(param_landing && launch_active && launch_count <= 4'd12));
      assert (!(param_landing && fetch_busy && fetch_count == 4'd3));
      assert (!(param_landing && state == PARAM && param_count >= 3'd3));
    end
  end

  // memories
  ssm_sram_256x128 u_param_ram (
    .clk(clk),
    .rst(rst),
    .ce(param_ce),
    .we(param_we),
    .addr(param_addr),
    .wdata(param_wdata),
    .rdata(param_rdata),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[2])
  );

  ssm_sram_64x256 u_hist0_ram (
    .clk(clk),
    .rst(rst),
    .ce(hist0_ce),
    .we(hist0_we),
    .addr(hist0_addr),
    .wdata(hist_wdata),
    .rdata(hist0_rdata),
    .held_wdata(hist_wdata_q),
    .shared_wdata('0),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  ssm_sram_64x256 #(
    .OWN_WDATA(1'b0)
  ) u_hist1_ram (
    .clk(clk),
    .rst(rst),
    .ce(hist1_ce),
    .we(hist1_we),
    .addr(hist1_addr),
    .wdata(hist_wdata),
    .rdata(hist1_rdata),
    .held_wdata(),
    .shared_wdata(hist_wdata_q),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

endmodule
