// Register ring master

module ssm_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_first,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_first,
  input  logic [31:0] ring_out_data,
  input  logic        checking
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] READ = 4'd0;
  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ_RESPONSE = 4'd8;
  localparam logic [3:0] WRITE_RESPONSE = 4'd9;
  localparam logic [3:0] ERROR_RESPONSE = 4'd10;
  localparam logic [3:0] RETURN_HOPS = 4'd3;
  localparam int RESPONSE_LIMIT = 400;

  typedef struct {
    logic        valid;
    logic        first;
    logic [31:0] data;
  } flit_t;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    longint      cycle;
  } packet_t;

  flit_t send_queue[$];
  packet_t received[$];

  longint cycle = 0;
  logic [31:0] partial_header = '0;
  logic partial = 1'b0;
  int reset_edges = 0;
  int accesses = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL ring at %0t ns (ring cycle %0d): %s", $time, cycle, reason);
    $finish;

    // Hold the caller, since Verilator finishes the time step after $finish.
    #1;
  endtask

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [3:0] hops, input logic [3:0] reserved, input logic [15:0] address);
    return {kind, hops, RETURN_HOPS, reserved, address};
  endfunction

  // response header check, return hop field ignored
  function automatic logic response_matches(input logic [31:0] response, input logic [3:0] kind, input logic [15:0] address, input logic [3:0] reserved);
    return response[31:28] == kind && response[27:24] == RETURN_HOPS && response[19:16] == reserved && response[15:0] == address;
  endfunction

  // queue flits, one a ring cycle
  task automatic send(input logic first, input logic [31:0] data);
    flit_t flit;
    flit.valid = 1'b1;
    flit.first = first;
    flit.data = data;
    send_queue.push_back(flit);
  endtask

  task automatic send_gap();
    flit_t flit;
    flit.valid = 1'b0;
    flit.first = 1'b0;
    flit.data = '0;
    send_queue.push_back(flit);
  endtask

  task automatic send_packet(input logic [31:0] first_flit, input logic [31:0] second_flit);
    send(1'b1, first_flit);
    send(1'b0, second_flit);
  endtask

  // wait until every queued flit has been sampled
  task automatic drain();
    while (send_queue.size() != 0 || ring_in_valid) begin
      @(posedge ring_clk);
    end
  endtask

  // wait for the next packet on ring_out
  task automatic receive(output logic [31:0] first_flit, output logic [31:0] second_flit, input int limit, output logic got);
    packet_t packet;
    got = 1'b0;
    first_flit = '0;
    second_flit = '0;
    for (int i = 0; i < limit && received.size() == 0; i++) begin
      @(posedge ring_clk);

      // Step past the edge so that the collector has stored this cycle's flit.
      #0.1;
    end
    if (received.size() != 0) begin
      packet = received.pop_front();
      first_flit = packet.header;
      second_flit = packet.data;
      got = 1'b1;
    end
  endtask

  // check that nothing arrives for a while
  task automatic expect_silence(input int ring_cycles, input string what);
    logic [31:0] first_flit;
    logic [31:0] second_flit;
    logic got;
    receive(first_flit, second_flit, ring_cycles, got);
    if (got) begin
      fail($sformatf("%s: unexpected packet %08x %08x", what, first_flit, second_flit));
    end
  endtask

  // one access with its response
  task automatic access(input logic [3:0] kind, input logic [15:0] address, input logic [31:0] data, input logic error_allowed,
                        output logic [3:0] answer, output logic [31:0] value);
    logic [31:0] response;
    logic got;
    logic [3:0] reserved;
    reserved = 4'(accesses);
    accesses++;
    send_packet(header(kind, 4'd0, reserved, address), data);
    receive(response, value, RESPONSE_LIMIT, got);
    if (!got) begin
      fail($sformatf("no response to access type %0d of register 0x%03x", kind, address));
    end
    answer = response[31:28];
    if (!response_matches(response, answer, address, reserved)) begin
      fail($sformatf("response header %08x to access %08x", response, header(kind, 4'd0, reserved, address)));
    end
    if (answer == ERROR_RESPONSE && error_allowed) begin
      if (value != 0) begin
        fail($sformatf("error response with data %08x", value));
      end
    end else if (kind == READ && answer != READ_RESPONSE) begin
      fail($sformatf("read of 0x%03x answered with type %0d", address, answer));
    end else if (kind == WRITE && (answer != WRITE_RESPONSE || value != 0)) begin
      fail($sformatf("write of 0x%03x answered with type %0d data %08x", address, answer, value));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    logic [3:0] answer;
    access(READ, address, 32'd0, 1'b0, answer, value);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [3:0] answer;
    logic [31:0] ignored;
    access(WRITE, address, value, 1'b0, answer, ignored);
  endtask

  // drive flits between edges
  always @(negedge ring_clk) begin
    flit_t flit;
    if (send_queue.size() != 0) begin
      flit = send_queue.pop_front();
      ring_in_valid <= flit.valid;
      ring_in_first <= flit.first;
      ring_in_data <= flit.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_first <= 1'b0;
    end
  end

  // collect packets and check framing
  always @(posedge ring_clk) begin
    packet_t packet;
    cycle <= cycle + 1;

    if (!ring_rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    if (!ring_rst_n) begin
      partial = 1'b0;
      if (reset_edges >= 3 && ring_out_valid) begin
        fail("ring_out_valid high while the ring is in reset");
      end
    end else if (checking && ring_out_valid) begin
      if (ring_out_first) begin
        if (partial) begin
          fail($sformatf("first flit %08x before the second flit of packet %08x", ring_out_data, partial_header));
        end
        partial_header = ring_out_data;
        partial = 1'b1;
      end else begin
        if (!partial) begin
          fail($sformatf("second flit %08x without a first flit", ring_out_data));
        end
        packet.header = partial_header;
        packet.data = ring_out_data;
        packet.cycle = cycle;
        received.push_back(packet);
        partial = 1'b0;
      end
    end
  end

endmodule
