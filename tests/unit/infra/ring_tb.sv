// Ring node and register unit test

module ring_tb;

  import ssm_pkg::*;

  localparam logic [3:0] OWN_MARK = 4'hA;
  localparam logic [3:0] RETURN_HOP = 4'd5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst = 1'b1;
  logic        ring_rst_n = 1'b0;
  logic        mbist_mode = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  logic        ctrl_enable;
  logic        ctrl_resident;
  logic        cmd_flush;
  logic        cmd_clear_errors;
  logic [31:0] ctx_base;
  logic [31:0] ctx_stride;
  logic        mbist_start;
  logic        status_busy = 1'b0;
  logic        status_dirty = 1'b0;
  logic        status_l2_idle = 1'b0;
  logic [7:0]  status_resident_ctx = '0;
  logic [31:0] passes = '0;
  logic        error_framing = 1'b0;
  logic [31:0] l2_stale_count = '0;
  logic [6:0]  l2_rd_outstanding = '0;
  logic [6:0]  l2_wr_outstanding = '0;
  logic        mbist_done = 1'b0;
  logic        mbist_running = 1'b0;
  logic [20:0] mbist_fail = '0;

  always #0.533 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  ssm_ring_regs dut (
    .clk(clk),
    .rst(rst),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .mbist_mode(mbist_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ctrl_enable(ctrl_enable),
    .ctrl_resident(ctrl_resident),
    .cmd_flush(cmd_flush),
    .cmd_clear_errors(cmd_clear_errors),
    .ctx_base(ctx_base),
    .ctx_stride(ctx_stride),
    .mbist_start(mbist_start),
    .status_busy(status_busy),
    .status_dirty(status_dirty),
    .status_l2_idle(status_l2_idle),
    .status_resident_ctx(status_resident_ctx),
    .passes(passes),
    .error_framing(error_framing),
    .l2_stale_count(l2_stale_count),
    .l2_rd_outstanding(l2_rd_outstanding),
    .l2_wr_outstanding(l2_wr_outstanding),
    .mbist_done(mbist_done),
    .mbist_running(mbist_running),
    .mbist_fail(mbist_fail)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endtask

  // flits to send, one a ring_clk cycle
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [31:0] data;
  } flit_t;

  flit_t       send_queue [$];
  logic [63:0] expected_through [$];
  logic [63:0] responses [$];
  int          through_received;
  int          through_errors;
  int          framing_errors;
  int          flits_while_reset;
  bit          background;
  int          background_gap;

  // drive one queued flit a cycle
  always @(negedge ring_clk) begin
    flit_t flit;
    if (send_queue.size() > 0) begin
      flit = send_queue.pop_front();
      ring_in_valid <= flit.valid;
      ring_in_first <= flit.first;
      ring_in_data <= flit.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_first <= 1'b1;
      ring_in_data <= $urandom;
    end
  end

  task automatic push_packet(input logic [31:0] head, input logic [31:0] tail, input int gap);
    send_queue.push_back({1'b1, 1'b1, head});
    repeat (gap) send_queue.push_back({1'b0, 1'b0, 32'd0});
    send_queue.push_back({1'b1, 1'b0, tail});
  endtask

  // generate through traffic while enabled
  always @(negedge ring_clk) begin
    if (background && send_queue.size() < 3) begin
      logic [31:0] head;
      logic [31:0] tail;
      logic [3:0]  hop;
      logic [3:0]  kind;
      hop = 4'($urandom_range(0, 15));
      kind = 4'($urandom_range(0, 15));
      // hop 0 carries only types that the node drops
      if (hop == 4'd0 && kind < 4'd2) begin
        kind = 4'd3;
      end
      head = {kind, hop, 4'($urandom_range(0, 15)), 4'($urandom_range(0, 9)), 16'($urandom)};
      tail = $urandom;
      push_packet(head, tail, background_gap == 0 ? 0 : $urandom_range(0, background_gap));
      if (hop != 4'd0) begin
        expected_through.push_back({head[31:28], hop - 4'd1, head[23:0], tail});
      end
      if (background_gap != 0 && $urandom_range(0, 3) == 0) begin
        send_queue.push_back({1'b0, 1'b0, 32'd0});
      end
    end
  end

  // collect output packets
  logic        out_open = 1'b0;
  logic [31:0] out_head;

  int ring_reset_cycles = 0;

  // the node is in reset from the third ring_clk edge after ring_rst_n falls
  always @(negedge ring_clk) begin
    ring_reset_cycles = ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (ring_reset_cycles > 3 && ring_out_valid) begin
      flits_while_reset++;
    end
    // a packet cut by the ring reset stays open
    if (ring_reset_cycles > 3) begin
      out_open = 1'b0;
    end
    if (ring_out_valid) begin
      if (ring_out_first) begin
        if (out_open) begin
          framing_errors++;
        end
        out_open = 1'b1;
        out_head = ring_out_data;
      end else if (!out_open) begin
        framing_errors++;
      end else begin
        out_open = 1'b0;
        if (out_head[19:16] == OWN_MARK) begin
          responses.push_back({out_head, ring_out_data});
        end else begin
          logic [63:0] expected;
          through_received++;
          if (expected_through.size() == 0) begin
            through_errors++;
            $display("  unexpected through packet %h %h", out_head, ring_out_data);
          end else begin
            expected = expected_through.pop_front();
            if (expected != {out_head, ring_out_data}) begin
              through_errors++;
              if (through_errors < 5) begin
                $display("  through packet %h %h, expected %h", out_head, ring_out_data, expected);
              end
            end
          end
        end
      end
    end
  end

  // watch the through buffer
  int buffer_peak = 0;

  always @(negedge ring_clk) begin
    if (int'(dut.u_node.fifo_count) > buffer_peak) begin
      buffer_peak = int'(dut.u_node.fifo_count);
    end
  end

  // count core pulses
  int flush_pulses = 0;
  int clear_pulses = 0;
  int start_pulses = 0;

  always @(posedge clk) begin
    flush_pulses <= flush_pulses + int'(cmd_flush);
    clear_pulses <= clear_pulses + int'(cmd_clear_errors);
    start_pulses <= start_pulses + int'(mbist_start);
  end

  // send an access and wait for its response
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [3:0] kind, output logic [31:0] rdata);
    logic [63:0] response;
    int          waited;
    push_packet({write ? 4'd1 : 4'd0, 4'd0, RETURN_HOP, OWN_MARK, addr}, wdata, 0);
    waited = 0;
    while (responses.size() == 0 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      kind = 4'hF;
      rdata = 'x;
      check(1'b0, $sformatf("response to access at %h", addr));
      return;
    end
    response = responses.pop_front();
    kind = response[63:60];
    rdata = response[31:0];
    check(response[59:56] == RETURN_HOP && response[55:52] == 4'd0 && response[51:48] == OWN_MARK && response[47:32] == addr,
          $sformatf("response header %h for access at %h", response[63:32], addr));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [3:0]  kind;
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, kind, rdata);
    check(kind == 4'd8 && rdata == value, $sformatf("%s: read %h gives type %0d data %h, expected %h", what, addr, kind, rdata, value));
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [3:0]  kind;
    logic [31:0] rdata;
    access(1'b1, addr, value, kind, rdata);
    check(kind == 4'd9 && rdata == 32'd0, $sformatf("%s: write %h gives type %0d data %h", what, addr, kind, rdata));
  endtask

  task automatic error_expect(input bit write, input logic [15:0] addr, input string what);
    logic [3:0]  kind;
    logic [31:0] rdata;
    access(write, addr, 32'hFFFF_FFFF, kind, rdata);
    check(kind == 4'd10 && rdata == 32'd0, $sformatf("%s: access %h gives type %0d data %h, expected an error", what, addr, kind, rdata));
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic check_traffic(input string what);
    drain(20);
    check(expected_through.size() == 0 && through_errors == 0 && framing_errors == 0,
          $sformatf("%s: %0d through packets, %0d left over, %0d wrong, %0d framing errors", what, through_received,
                    expected_through.size(), through_errors, framing_errors));
    $display("ring_tb:   %s: %0d through packets delivered", what, through_received);
  endtask

  initial begin
    logic [3:0]  kind;
    logic [31:0] rdata;
    int          response_kinds [16];

    through_received = 0;
    through_errors = 0;
    framing_errors = 0;
    flits_while_reset = 0;
    background = 1'b0;
    background_gap = 0;

    // hold both resets for 40 ns
    #40;
    @(posedge clk);
    rst <= 1'b0;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    drain(4);

    $display("ring_tb: reset values");
    read_expect(16'h0000, 32'h55D0_0000 + 32'(LANES), "ID");
    read_expect(16'h0001, 32'h0000_0001, "CTRL reset");
    read_expect(16'h0005, 32'h0002_0000, "CTX_STRIDE reset");
    read_expect(16'h0004, 32'h0000_0000, "CTX_BASE reset");
    read_expect(16'h0020, 32'h0000_0000, "RING_STATUS reset");
    check(ctrl_enable && !ctrl_resident && ctx_stride == 32'h0002_0000, "reset values on the outputs");

    $display("ring_tb: register writes");
    write_expect(16'h0004, 32'hDEAD_BEEF, "CTX_BASE");
    read_expect(16'h0004, 32'hDEAD_BEE0, "CTX_BASE low bits");
    check(ctx_base == 32'hDEAD_BEE0, "ctx_base output");
    write_expect(16'h0005, 32'h0004_0013, "CTX_STRIDE");
    read_expect(16'h0005, 32'h0004_0000, "CTX_STRIDE low bits");
    write_expect(16'h0001, 32'hFFFF_FFFE, "CTRL");
    read_expect(16'h0001, 32'h0000_0002, "CTRL reserved bits");
    check(!ctrl_enable && ctrl_resident, "ctrl outputs");
    write_expect(16'h0000, 32'h1234_5678, "ID write");
    read_expect(16'h0000, 32'h55D0_0000 + 32'(LANES), "ID ignores writes");
    write_expect(16'h000A, 32'h1234_5678, "unlisted write");
    read_expect(16'h000A, 32'h0000_0000, "unlisted address");
    read_expect(16'h1001, 32'h0000_0000, "address alias");

    $display("ring_tb: commands");
    write_expect(16'h0002, 32'h0000_0001, "CMD flush");
    drain(2);
    check(flush_pulses == 1 && clear_pulses == 0, $sformatf("one flush pulse (%0d, %0d)", flush_pulses, clear_pulses));
    read_expect(16'h0002, 32'h0000_0000, "CMD reads zero");
    write_expect(16'h0010, 32'h0000_0001, "MBIST_CTRL outside mbist_mode");
    drain(2);
    check(start_pulses == 0, "start ignored outside mbist_mode");
    mbist_mode = 1'b1;
    write_expect(16'h0010, 32'h0000_0001, "MBIST_CTRL");
    drain(2);
    check(start_pulses == 1, $sformatf("one start pulse in mbist_mode (%0d)", start_pulses));
    read_expect(16'h0003, 32'h0000_0008, "STATUS mbist_mode");
    mbist_mode = 1'b0;

    $display("ring_tb: status inputs");
    status_busy = 1'b1;
    status_l2_idle = 1'b1;
    status_resident_ctx = 8'hC3;
    passes = 32'h0001_2345;
    l2_stale_count = 32'hFFFF_FFFF;
    l2_rd_outstanding = 7'd64;
    l2_wr_outstanding = 7'd33;
    mbist_done = 1'b1;
    mbist_fail = 21'h10_0005;
    read_expect(16'h0003, 32'h0000_C305, "STATUS");
    read_expect(16'h0006, 32'h0001_2345, "PASSES");
    read_expect(16'h0008, 32'hFFFF_FFFF, "L2_STALE");
    read_expect(16'h0009, 32'h0021_0040, "L2_OUTSTANDING");
    read_expect(16'h0011, 32'h8010_0005, "MBIST_STATUS");
    read_expect(16'h0007, 32'h0000_0000, "ERROR clear");
    @(posedge clk);
    error_framing <= 1'b1;
    @(posedge clk);
    error_framing <= 1'b0;
    read_expect(16'h0007, 32'h0000_0001, "ERROR framing sticky");
    write_expect(16'h0002, 32'h0000_0002, "CMD clear_errors");
    read_expect(16'h0007, 32'h0000_0000, "ERROR cleared");
    check(clear_pulses == 1 && flush_pulses == 1, "one clear_errors pulse");

    $display("ring_tb: through traffic");
    background = 1'b1;
    drain(600);
    background = 1'b0;
    check_traffic("back to back");
    check(responses.size() == 0, "no response without an access");

    $display("ring_tb: response insertion");
    background = 1'b1;
    for (int n = 0; n < 20; n++) begin
      read_expect(16'h0000, 32'h55D0_0000 + 32'(LANES), "ID between through packets");
      drain($urandom_range(0, 7));
    end
    write_expect(16'h0004, 32'h0000_1000, "CTX_BASE between through packets");
    read_expect(16'h0004, 32'h0000_1000, "CTX_BASE between through packets");
    background_gap = 3;
    for (int n = 0; n < 20; n++) begin
      read_expect(16'h0001, 32'h0000_0002, "CTRL with gaps");
    end
    background = 1'b0;
    check_traffic("with responses");
    check(buffer_peak == 2, $sformatf("through buffer reached two flits (%0d)", buffer_peak));

    $display("ring_tb: overrun");
    push_packet({4'd0, 4'd0, RETURN_HOP, OWN_MARK, 16'h0000}, 32'd0, 0);
    push_packet({4'd1, 4'd0, RETURN_HOP, OWN_MARK, 16'h0001}, 32'd3, 0);
    drain(100);
    check(responses.size() == 1, $sformatf("one response for two accesses (%0d)", responses.size()));
    if (responses.size() > 0) begin
      logic [63:0] response;
      response = responses.pop_front();
      check(response[63:60] == 4'd8 && response[47:32] == 16'h0000, "the first access is answered");
    end
    read_expect(16'h0001, 32'h0000_0002, "dropped write left CTRL");
    read_expect(16'h0020, 32'h0000_0001, "RING_STATUS overrun");
    read_expect(16'h0020, 32'h0000_0000, "RING_STATUS cleared when read");
    responses.delete();

    $display("ring_tb: first flit in place of a data flit");
    send_queue.push_back({1'b1, 1'b1, {4'd1, 4'd0, RETURN_HOP, OWN_MARK, 16'h0001}});
    push_packet({4'd0, 4'd0, RETURN_HOP, OWN_MARK, 16'h0005}, 32'd0, 1);
    drain(60);
    check(responses.size() == 1 && responses[0][63:60] == 4'd8 && responses[0][47:32] == 16'h0005 && responses[0][31:0] == 32'h0004_0000,
          "the cut access is dropped and the next one answered");
    responses.delete();
    send_queue.push_back({1'b1, 1'b1, {4'd1, 4'd0, RETURN_HOP, OWN_MARK, 16'h0001}});
    push_packet({4'd3, 4'd2, 4'd0, 4'd0, 16'h0005}, 32'h1234_5678, 0);
    expected_through.push_back({4'd3, 4'd1, 4'd0, 4'd0, 16'h0005, 32'h1234_5678});
    drain(20);
    check(responses.size() == 0, "a through packet after a cut access is passed on");
    read_expect(16'h0001, 32'h0000_0002, "CTRL unchanged by cut accesses");
    check_traffic("after cut accesses");

    $display("ring_tb: error response during core reset");
    background = 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    drain(4);
    error_expect(1'b0, 16'h0000, "ID read in core reset");
    error_expect(1'b1, 16'h0001, "CTRL write in core reset");
    error_expect(1'b0, 16'h0020, "RING_STATUS read in core reset");
    check(ctrl_enable && !ctrl_resident, "core reset values while in reset");
    @(posedge clk);
    rst <= 1'b0;
    @(negedge ring_clk);
    read_expect(16'h0004, 32'h0000_0000, "first cycle after core reset");
    read_expect(16'h0001, 32'h0000_0001, "CTRL after core reset");
    background = 1'b0;
    check_traffic("through core reset");

    $display("ring_tb: core reset during an access");
    for (int delay = 0; delay < 40; delay += 3) begin
      push_packet({4'd1, 4'd0, RETURN_HOP, OWN_MARK, 16'h0005}, 32'h0008_0000, 0);
      repeat (delay) @(posedge clk);
      rst <= 1'b1;
      #25;
      @(posedge clk);
      rst <= 1'b0;
      drain(30);
      check(responses.size() == 1, $sformatf("one response when the core resets %0d cycles into the access", delay));
      if (responses.size() == 1) begin
        response_kinds[responses[0][63:60]]++;
      end
      responses.delete();
      read_expect(16'h0005, 32'h0002_0000, "CTX_STRIDE after core reset during its write");
    end

    $display("ring_tb:   %0d write responses, %0d error responses", response_kinds[9], response_kinds[10]);
    check(response_kinds[9] > 0 && response_kinds[10] > 0, "both outcomes of a core reset during an access");

    $display("ring_tb: ring reset mid-packet");
    background = 1'b1;
    drain(10);
    background = 1'b0;
    wait (send_queue.size() == 0);
    @(negedge ring_clk);
    send_queue.push_back({1'b1, 1'b1, {4'd1, 4'd0, RETURN_HOP, OWN_MARK, 16'h0001}});
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    drain(4);
    expected_through.delete();
    // the data flit looks like a write of CTX_BASE at hop 0
    send_queue.push_back({1'b1, 1'b0, {4'd1, 4'd0, RETURN_HOP, OWN_MARK, 16'h0004}});
    send_queue.push_back({1'b1, 1'b0, 32'h0000_0040});
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    @(negedge ring_clk);
    wait (send_queue.size() == 0);
    drain(40);
    check(responses.size() == 0, $sformatf("no response to flits cut by the ring reset (%0d)", responses.size()));
    check(flits_while_reset == 0, "ring_out_valid low in ring reset");
    read_expect(16'h0004, 32'h0000_0000, "CTX_BASE unchanged by the cut packet");
    read_expect(16'h0001, 32'h0000_0001, "CTRL unchanged by the cut packet");

    $display("ring_tb: access as the ring leaves reset");
    for (int early = 0; early < 4; early++) begin
      ring_rst_n <= 1'b0;
      drain(4);
      ring_rst_n <= 1'b1;
      repeat (early) send_queue.push_back({1'b0, 1'b0, 32'd0});
      if (early < 2) begin
        // flits sampled at the first two edges after the release are ignored
        push_packet({4'd1, 4'd0, RETURN_HOP, OWN_MARK, 16'h0004}, 32'h0000_0100, 0);
        drain(60);
        check(responses.size() == 0, $sformatf("access %0d cycles after the ring reset is ignored", early));
        read_expect(16'h0004, 32'h0000_0000, "CTX_BASE untouched by the ignored access");
      end else begin
        read_expect(16'h0000, 32'h55D0_0000 + 32'(LANES), $sformatf("read %0d cycles after the ring reset", early));
      end
      responses.delete();
    end

    $display("ring_tb: ring reset during an access");
    for (int delay = 0; delay < 12; delay++) begin
      push_packet({4'd1, 4'd0, RETURN_HOP, OWN_MARK, 16'h0004}, 32'(delay) << 5, 0);
      drain(delay);
      ring_rst_n <= 1'b0;
      drain(4);
      ring_rst_n <= 1'b1;
      drain(2);
      responses.delete();
      read_expect(16'h0000, 32'h55D0_0000 + 32'(LANES), $sformatf("read after ring reset %0d cycles into a write", delay));
    end
    read_expect(16'h0004, 32'd11 << 5, "a write that crossed before the ring reset completes");

    $display("ring_tb: ring reset in back-to-back traffic");
    background_gap = 0;
    background = 1'b1;
    drain(21);
    ring_rst_n <= 1'b0;
    background = 1'b0;
    // packets sent before the node is in reset may still leave it
    drain(3);
    expected_through.delete();
    wait (send_queue.size() == 0);
    drain(2);
    ring_rst_n <= 1'b1;
    // the first packet after the release falls in the two ignored cycles
    push_packet({4'd3, 4'd7, 4'd0, 4'd0, 16'hDEAD}, 32'hDEAD_DEAD, 0);
    background = 1'b1;
    drain(100);
    read_expect(16'h0000, 32'h55D0_0000 + 32'(LANES), "read in traffic after a ring reset");
    drain(100);
    background = 1'b0;
    check_traffic("after a ring reset in traffic");

    $display("ring_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #400000;
    $display("ring_tb: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
