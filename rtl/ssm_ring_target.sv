// Ring access target in the core domain

module ssm_ring_target (
  input  logic        clk,
  input  logic        rst,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [15:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    ARMED,
    ACCESS,
    ACKED
  } target_state_t;

  logic          req_sync;
  target_state_t state;
  logic          ack_q;
  logic [31:0]   rdata_q;

  // synchronize the request
  ssm_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d(cross_req),
    .q(req_sync)
  );

  // step the handshake
  // Leave reset waiting for a low request, because a request still high then belongs to an access
  // that the ring has already answered with an error.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      ack_q <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          ack_q <= 1'b1;
          state <= ACKED;
        end
        default: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            state <= ARMED;
          end
        end
      endcase
    end
  end

  // sample the held access
  always_ff @(posedge clk) begin
    if (state == ARMED && req_sync) begin
      access_write <= cross_write;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  assign access_valid = state == ACCESS;

  // hold the read data for the ring
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      rdata_q <= access_rdata;
    end
  end

  assign cross_ack = ack_q;
  assign cross_rdata = rdata_q;

endmodule
