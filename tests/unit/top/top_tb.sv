// Top smoke testbench

`timescale 1ns / 1ps

module top_tb;

  localparam int L2_BEATS = 1 << 16;
  localparam int MAX_TOKEN_BEATS = 81 * 16;
  localparam int MAX_RESULT_BEATS = 32 * 16;
  localparam int QUEUE = 256;

  // marks L2 beats that the expected image leaves out
  localparam logic [255:0] UNSET = {8{32'hDEAD_BEEF}};

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         mbist_mode = 1'b0;

  logic         tok_in_valid;
  logic         tok_in_ready;
  logic [127:0] tok_in_data;
  logic         tok_in_last;
  logic         tok_out_valid;
  logic         tok_out_ready;
  logic [127:0] tok_out_data;
  logic         tok_out_last;
  logic         tok_reset;
  logic         l2_rd_req_valid;
  logic         l2_rd_req_ready;
  logic [31:0]  l2_rd_req_addr;
  logic [7:0]   l2_rd_req_tag;
  logic         l2_rd_rsp_valid;
  logic         l2_rd_rsp_ready;
  logic [255:0] l2_rd_rsp_data;
  logic [7:0]   l2_rd_rsp_tag;
  logic         l2_wr_req_valid;
  logic         l2_wr_req_ready;
  logic [31:0]  l2_wr_req_addr;
  logic [255:0] l2_wr_req_data;
  logic [7:0]   l2_wr_req_tag;
  logic         l2_wr_rsp_valid;
  logic         l2_wr_rsp_ready;
  logic [7:0]   l2_wr_rsp_tag;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic [39:0]  scan_out;

  ssm_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tok_in_valid    (tok_in_valid),
    .tok_in_ready    (tok_in_ready),
    .tok_in_data     (tok_in_data),
    .tok_in_last     (tok_in_last),
    .tok_out_valid   (tok_out_valid),
    .tok_out_ready   (tok_out_ready),
    .tok_out_data    (tok_out_data),
    .tok_out_last    (tok_out_last),
    .tok_reset       (tok_reset),
    .l2_rd_req_valid (l2_rd_req_valid),
    .l2_rd_req_ready (l2_rd_req_ready),
    .l2_rd_req_addr  (l2_rd_req_addr),
    .l2_rd_req_tag   (l2_rd_req_tag),
    .l2_rd_rsp_valid (l2_rd_rsp_valid),
    .l2_rd_rsp_ready (l2_rd_rsp_ready),
    .l2_rd_rsp_data  (l2_rd_rsp_data),
    .l2_rd_rsp_tag   (l2_rd_rsp_tag),
    .l2_wr_req_valid (l2_wr_req_valid),
    .l2_wr_req_ready (l2_wr_req_ready),
    .l2_wr_req_addr  (l2_wr_req_addr),
    .l2_wr_req_data  (l2_wr_req_data),
    .l2_wr_req_tag   (l2_wr_req_tag),
    .l2_wr_rsp_valid (l2_wr_rsp_valid),
    .l2_wr_rsp_ready (l2_wr_rsp_ready),
    .l2_wr_rsp_tag   (l2_wr_rsp_tag),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_first   (ring_in_first),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_first  (ring_out_first),
    .ring_out_data   (ring_out_data),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .mbist_mode      (mbist_mode),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  // clocks
  real period_ns = 1.0667;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  always #2.5 ring_clk = !ring_clk;

  // case files
  string        case_dir;
  logic [127:0] token_beats [MAX_TOKEN_BEATS];
  logic [127:0] result_beats [MAX_RESULT_BEATS];
  logic [255:0] l2 [L2_BEATS];
  logic [255:0] l2_expected [L2_BEATS];
  logic [31:0]  meta [32];
  int           packets;
  int           latency;
  int           errors = 0;
  longint       cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // token input driver
  int   in_beat = 0;
  logic restart_input = 1'b0;

  int allowed_beats = 0;

  assign tok_in_valid = rst_n && (in_beat < allowed_beats);
  assign tok_in_data = token_beats[in_beat];
  assign tok_in_last = (in_beat % 81) == 80;

  always @(posedge clk) begin
    if (restart_input) begin
      in_beat <= 0;
    end else if (tok_in_valid && tok_in_ready) begin
      in_beat <= in_beat + 1;
    end
  end

  // token output checker
  int     out_beat = 0;
  longint pass_end [16];

  assign tok_out_ready = 1'b1;

  always @(posedge clk) begin
    if (tok_out_valid && tok_out_ready) begin
      if (tok_out_data !== result_beats[out_beat]) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL tok_out beat %0d (pass %0d beat %0d): got %h expected %h", out_beat, out_beat / 32, out_beat % 32, tok_out_data, result_beats[out_beat]);
        end
      end
      if (tok_out_last !== ((out_beat % 32) == 31)) begin
        errors++;
        $display("FAIL tok_out_last at beat %0d", out_beat);
      end
      if ((out_beat % 32) == 31) begin
        pass_end[out_beat / 32] = cycle;
        $display("pass %0d done at cycle %0d", out_beat / 32, cycle);
      end
      out_beat <= out_beat + 1;
    end
  end

  // L2 read port, in order, fixed latency, data taken at the request
  logic [255:0] read_data [QUEUE];
  logic [7:0]   read_tag [QUEUE];
  longint       read_due [QUEUE];
  int           read_head = 0;
  int           read_tail = 0;

  assign l2_rd_req_ready = (read_tail - read_head) < QUEUE;
  assign l2_rd_rsp_valid = (read_tail != read_head) && (read_due[read_head % QUEUE] <= cycle);
  assign l2_rd_rsp_data = read_data[read_head % QUEUE];
  assign l2_rd_rsp_tag = read_tag[read_head % QUEUE];

  always @(posedge clk) begin
    if (l2_rd_req_valid && l2_rd_req_ready) begin
      read_data[read_tail % QUEUE] <= l2[l2_rd_req_addr[20:5]];
      read_tag[read_tail % QUEUE] <= l2_rd_req_tag;
      read_due[read_tail % QUEUE] <= cycle + latency;
      read_tail <= read_tail + 1;
    end
    if (l2_rd_rsp_valid && l2_rd_rsp_ready) begin
      read_head <= read_head + 1;
    end
  end

  // L2 write port, in order, the data lands with the response
  logic [7:0]   write_tag [QUEUE];
  logic [31:0]  write_addr [QUEUE];
  logic [255:0] write_data [QUEUE];
  longint     write_due [QUEUE];
  int         write_head = 0;
  int         write_tail = 0;

  assign l2_wr_req_ready = (write_tail - write_head) < QUEUE;
  assign l2_wr_rsp_valid = (write_tail != write_head) && (write_due[write_head % QUEUE] <= cycle);
  assign l2_wr_rsp_tag = write_tag[write_head % QUEUE];

  always @(posedge clk) begin
    if (l2_wr_req_valid && l2_wr_req_ready) begin
      write_addr[write_tail % QUEUE] <= l2_wr_req_addr;
      write_data[write_tail % QUEUE] <= l2_wr_req_data;
      write_tag[write_tail % QUEUE] <= l2_wr_req_tag;
      write_due[write_tail % QUEUE] <= cycle + latency;
      write_tail <= write_tail + 1;
    end
    if (l2_wr_rsp_valid && l2_wr_rsp_ready) begin
      l2[write_addr[write_head % QUEUE][20:5]] <= write_data[write_head % QUEUE];
      write_head <= write_head + 1;
    end
  end

  // ring master, one access at a time, the engine at hop 0
  logic        ring_valid = 1'b0;
  logic        ring_first = 1'b0;
  logic [31:0] ring_data = 32'd0;

  assign ring_in_valid = ring_valid;
  assign ring_in_first = ring_first;
  assign ring_in_data = ring_data;

  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] answer);
    int wait_cycles;
    @(posedge ring_clk);
    ring_valid <= 1'b1;
    ring_first <= 1'b1;
    ring_data <= {write ? 4'd1 : 4'd0, 4'd0, 4'd0, 4'd0, addr};
    @(posedge ring_clk);
    ring_first <= 1'b0;
    ring_data <= data;
    @(posedge ring_clk);
    ring_valid <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge ring_clk);
      wait_cycles++;
    end while (!(ring_out_valid && ring_out_first) && wait_cycles < 200);
    if (wait_cycles == 200) begin
      $display("FAIL no ring response to address 0x%03x", addr);
      $finish;
    end
    if (ring_out_data[31:28] != (write ? 4'd9 : 4'd8)) begin
      errors++;
      $display("FAIL ring response type %0d to address 0x%03x", ring_out_data[31:28], addr);
    end
    do @(posedge ring_clk); while (!ring_out_valid);
    answer = ring_out_data;
  endtask

  // core reset in mid-traffic
  int       reset_at = 0;
  logic     in_reset = 1'b0;
  int       reset_edges = 0;
  logic [3:0] old_generation;
  logic     draining = 1'b0;
  int       stale_seen = 0;

  always @(posedge clk) begin
    if (in_reset) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // From the second edge after rst_n falls the handshake outputs must be low.
  always @(negedge clk) begin
    if (in_reset && reset_edges >= 2) begin
      if (tok_in_ready || tok_out_valid || l2_rd_req_valid || l2_wr_req_valid || l2_rd_rsp_ready || l2_wr_rsp_ready || !tok_reset) begin
        errors++;
        $display("FAIL port active %0d edges into the core reset", reset_edges);
      end
    end
  end

  // no new request while older ones are open, then a new generation
  always @(posedge clk) begin
    if (draining) begin
      if (l2_rd_req_valid || l2_wr_req_valid) begin
        if (read_head != read_tail || write_head != write_tail) begin
          errors++;
          $display("FAIL request at cycle %0d with older requests open", cycle);
        end
        if (l2_rd_req_valid && l2_rd_req_tag[7:4] == old_generation) begin
          errors++;
          $display("FAIL read after the reset carries the old generation");
        end
        draining <= 1'b0;
      end
      if (l2_rd_rsp_valid && l2_rd_rsp_ready && l2_rd_rsp_tag[7:4] == old_generation) begin
        stale_seen <= stale_seen + 1;
      end
    end
  end

  initial begin
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      wait (cycle == reset_at);
      old_generation = l2_rd_req_tag[7:4];
      $display("core reset at cycle %0d with %0d reads and %0d writes open", cycle, read_tail - read_head, write_tail - write_head);
      #0.1;
      rst_n = 1'b0;
      in_reset = 1'b1;
      #20;
      rst_n = 1'b1;
      in_reset = 1'b0;
      draining = 1'b1;
      @(negedge clk);
      restart_input = 1'b1;
      @(negedge clk);
      restart_input = 1'b0;
      wait (!draining);
      $display("first request after the reset at cycle %0d, %0d stale read responses", cycle, stale_seen);
      if (stale_seen == 0) begin
        errors++;
        $display("FAIL no stale response was returned");
      end
    end
  end

  // compare the L2 image after the run
  task automatic check_l2();
    int compared = 0;
    int wrong = 0;
    for (int b = 0; b < L2_BEATS; b++) begin
      if (l2_expected[b] != UNSET) begin
        compared++;
        if (l2[b] !== l2_expected[b]) begin
          wrong++;
          if (wrong < 6) begin
            $display("FAIL L2 beat 0x%05x: got %h expected %h", b, l2[b], l2_expected[b]);
          end
        end
      end
    end
    $display("L2 check: %0d beats compared, %0d wrong", compared, wrong);
    errors += wrong;
    if (compared == 0) begin
      errors++;
    end
  endtask

  initial begin
    longint      start;
    logic [31:0] answer;
    logic [31:0] expected_fail;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/small";
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 30;
    end
    for (int b = 0; b < L2_BEATS; b++) begin
      l2[b] = 256'd0;
      l2_expected[b] = UNSET;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/tok_in.hex"}, token_beats);
    $readmemh({case_dir, "/tok_out.hex"}, result_beats);
    $readmemh({case_dir, "/l2_init.hex"}, l2);
    $readmemh({case_dir, "/l2_final.hex"}, l2_expected);
    packets = int'(meta[0]);
    if ($test$plusargs("mbist")) begin
      mbist_mode = 1'b1;
      packets = 0;
    end
    $display("case %s: %0d packets, L2 latency %0d cycles", case_dir, packets, latency);

    // release both resets
    #30;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    start = cycle;

    // the ring node takes flits from the third ring_clk edge after its reset
    repeat (8) @(posedge ring_clk);

    // run March C- on every macro and read the fail bits
    if (mbist_mode) begin
      ring_access(1'b1, 16'h010, 32'd1, answer);
      do begin
        ring_access(1'b0, 16'h011, 32'd0, answer);
      end while (!answer[31] && cycle - start < 20000);
      $display("MBIST done at cycle %0d, status 0x%08x", cycle - start, answer);
      if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
        expected_fail = 32'd0;
      end
      if (!answer[31] || answer[20:0] != expected_fail[20:0]) begin
        errors++;
        $display("FAIL MBIST fail bits 0x%06x, expected 0x%06x", answer[20:0], expected_fail[20:0]);
      end
      if (errors == 0) begin
        $display("PASS mbist");
      end else begin
        $display("FAIL mbist");
      end
      $finish;
    end

    // set the context registers, then release each packet under its CTRL value
    ring_access(1'b1, 16'h004, meta[2], answer);
    ring_access(1'b1, 16'h005, meta[3], answer);
    for (int k = 0; k < packets; k++) begin
      if (k == 0 || meta[8+k] != meta[8+k-1]) begin
        wait (in_beat == 81 * k);
        ring_access(1'b1, 16'h001, meta[8+k], answer);
        $display("CTRL 0x%0x for packet %0d at cycle %0d", meta[8+k], k, cycle);
      end
      allowed_beats = 81 * (k + 1);
    end

    // wait for every result beat
    while (out_beat < packets * 32) begin
      @(posedge clk);
      if (cycle - start > 20000 * packets) begin
        $display("FAIL watchdog: %0d of %0d result beats after %0d cycles", out_beat, packets * 32, cycle - start);
        $finish;
      end
    end

    // flush the resident context and wait until it is clean
    if (meta[4] != 32'd0) begin
      ring_access(1'b1, 16'h002, 32'd1, answer);
      do begin
        ring_access(1'b0, 16'h003, 32'd0, answer);
      end while (answer[1] && cycle - start < 40000 * packets);
      $display("flush finished at cycle %0d, STATUS 0x%08x", cycle, answer);
    end
    repeat (200) @(posedge clk);
    ring_access(1'b0, 16'h000, 32'd0, answer);
    $display("ID 0x%08x", answer);
    if (write_head != write_tail || read_head != read_tail) begin
      errors++;
      $display("FAIL L2 traffic still open");
    end
    check_l2();

    for (int k = 1; k < packets; k++) begin
      $display("pass interval %0d: %0d cycles", k, pass_end[k] - pass_end[k-1]);
    end
    if (packets > 2) begin
      $display("FIGURE pass_cycles %0d", (pass_end[packets-1] - pass_end[1]) / (packets - 2));
    end
    if (errors == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
