// Ring node

module ssm_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        core_rst
);

  localparam logic [3:0] TYPE_READ = 4'd0;
  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ_RESPONSE = 4'd8;
  localparam logic [3:0] TYPE_WRITE_RESPONSE = 4'd9;
  localparam logic [3:0] TYPE_ERROR_RESPONSE = 4'd10;
  localparam logic [15:0] RING_STATUS_ADDR = 16'h0020;

  // Every response type is 4'b10xx, so the node holds only the low bits.
  localparam logic [1:0] RESPONSE_HIGH = TYPE_READ_RESPONSE[3:2];

  typedef enum logic [2:0] {
    IDLE,
    TAIL_WAIT,
    CROSS,
    RESPOND,
    SEND_TAIL
  } access_state_t;

  logic          in_valid;
  logic          in_first;
  logic [31:0]   in_data;
  logic          ack_sync;
  logic          core_in_reset;
  logic          in_packet;
  logic          route_pass;
  logic          busy;
  logic          is_access;
  logic          head;
  logic          tail;
  logic          head_take;
  logic          head_overrun;
  logic          pass_flit;
  logic [31:0]   pass_data;
  logic          local_access;
  access_state_t state;
  logic          req_q;
  logic          write_q;
  logic [3:0]    return_hop_q;
  logic [3:0]    reserved_q;
  logic [15:0]   addr_q;
  logic [31:0]   data_q;
  logic [1:0]    response_type;
  logic          overrun;
  logic [1:0]    fifo_count;
  logic [32:0]   fifo_slot0;
  logic [32:0]   fifo_slot1;
  logic          send_head;
  logic          send_tail;
  logic          sending;
  logic          fifo_pop;
  logic          fifo_push;
  logic          bypass;
  logic          out_mid;

  // register ring inputs
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_first <= ring_in_first;
    in_data <= ring_in_data;
  end

  // synchronize core signals
  ssm_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(ring_clk),
    .d(cross_ack),
    .q(ack_sync)
  );

  ssm_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .d(core_rst),
    .q(core_in_reset)
  );

  // classify the flit
  // A first flit always starts a packet and a later flit outside a packet is dropped, so the node
  // finds its framing again after a ring reset.
  assign busy = state == CROSS || state == RESPOND || state == SEND_TAIL;
  assign is_access = in_data[31:28] == TYPE_READ || in_data[31:28] == TYPE_WRITE;
  assign head = in_valid && in_first;
  assign tail = in_valid && !in_first && in_packet;
  assign head_take = head && in_data[27:24] == 4'd0 && is_access && !busy;
  assign head_overrun = head && in_data[27:24] == 4'd0 && is_access && busy;
  assign pass_flit = (head && in_data[27:24] != 4'd0) || (tail && route_pass);
  assign pass_data = in_first ? {in_data[31:28], in_data[27:24] - 4'd1, in_data[23:0]} : in_data;
  assign local_access = addr_q == RING_STATUS_ADDR;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_packet <= 1'b0;
      route_pass <= 1'b0;
    end else if (head) begin
      in_packet <= 1'b1;
      route_pass <= in_data[27:24] != 4'd0;
    end else if (tail) begin
      in_packet <= 1'b0;
    end
  end

  // capture the access
  // These fields have no reset and change only when an access is taken, so they stay stable while
  // the core samples them.
  always_ff @(posedge ring_clk) begin
    if (head_take) begin
      write_q <= in_data[28];
      return_hop_q <= in_data[23:20];
      reserved_q <= in_data[19:16];
      addr_q <= in_data[15:0];
    end
  end

  assign cross_req = req_q;
  assign cross_write = write_q;
  assign cross_addr = addr_q;
  assign cross_wdata = data_q;

  // step the access
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      req_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_take) begin
            state <= TAIL_WAIT;
          end
        end
        TAIL_WAIT: begin
          if (head && !head_take) begin
            state <= IDLE;
          end else if (tail) begin
            state <= CROSS;
          end
        end
        CROSS: begin
          if (req_q && ack_sync) begin
            req_q <= 1'b0;
            state <= RESPOND;
          end else if (core_in_reset) begin
            req_q <= 1'b0;
            state <= RESPOND;
          end else if (local_access) begin
            state <= RESPOND;
          end else if (!ack_sync) begin
            req_q <= 1'b1;
          end
        end
        RESPOND: begin
          if (send_head) begin
            state <= SEND_TAIL;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // form the response
  // The data flit register carries the write data and then the response data. It takes the
  // response only when the access leaves CROSS, after the core has taken the write data.
  always_ff @(posedge ring_clk) begin
    if (state == TAIL_WAIT && tail) begin
      data_q <= in_data;
    end else if (state == CROSS) begin
      if (req_q && ack_sync) begin
        response_type <= write_q ? TYPE_WRITE_RESPONSE[1:0] : TYPE_READ_RESPONSE[1:0];
        data_q <= write_q ? 32'd0 : cross_rdata;
      end else if (core_in_reset) begin
        response_type <= TYPE_ERROR_RESPONSE[1:0];
        data_q <= 32'd0;
      end else if (local_access) begin
        response_type <= write_q ? TYPE_WRITE_RESPONSE[1:0] : TYPE_READ_RESPONSE[1:0];
        data_q <= write_q ? 32'd0 : {31'd0, overrun};
      end
    end
  end

  // keep the overrun flag
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      overrun <= 1'b0;
    end else if (head_overrun) begin
      overrun <= 1'b1;
    end else if (state == CROSS && !core_in_reset && local_access && !write_q) begin
      overrun <= 1'b0;
    end
  end

  // choose the output flit
  // The response waits only for an open through packet to end. The buffer is empty by then, because
  // the two flits of the access were not passed on, and the two flits that can arrive while the
  // response is sent fit in it.
  assign send_head = state == RESPOND && !out_mid;
  assign send_tail = state == SEND_TAIL;
  assign sending = send_head || send_tail;
  assign fifo_pop = !sending && fifo_count != 2'd0;
  assign bypass = !sending && fifo_count == 2'd0 && pass_flit;
  assign fifo_push = pass_flit && !bypass;

  // buffer through flits
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fifo_pop) begin
      fifo_slot0 <= fifo_slot1;
    end
    if (fifo_push && fifo_count - {1'b0, fifo_pop} == 2'd0) begin
      fifo_slot0 <= {in_first, pass_data};
    end else if (fifo_push) begin
      fifo_slot1 <= {in_first, pass_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst) begin
      assert (!(fifo_push && !fifo_pop && fifo_count == 2'd2));
    end
  end

  // drive ring outputs
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      out_mid <= 1'b0;
    end else begin
      ring_out_valid <= sending || fifo_pop || bypass;
      if (fifo_pop) begin
        out_mid <= fifo_slot0[32];
      end else if (bypass) begin
        out_mid <= in_first;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_first <= 1'b0;
    end else if (send_head) begin
      ring_out_first <= 1'b1;
    end else if (send_tail) begin
      ring_out_first <= 1'b0;
    end else if (fifo_pop) begin
      ring_out_first <= fifo_slot0[32];
    end else if (bypass) begin
      ring_out_first <= in_first;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_head) begin
      ring_out_data <= {RESPONSE_HIGH, response_type, return_hop_q, 4'd0, reserved_q, addr_q};
    end else if (send_tail) begin
      ring_out_data <= data_q;
    end else if (fifo_pop) begin
      ring_out_data <= fifo_slot0[31:0];
    end else if (bypass) begin
      ring_out_data <= pass_data;
    end
  end

endmodule
