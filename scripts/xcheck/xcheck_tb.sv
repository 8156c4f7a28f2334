// Unknown output bench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.53333;
  localparam real RING_HALF = 2.5;
  localparam int RUN_CYCLES = 800;
  localparam int RESPONSE_LIMIT = 200;
  localparam int PORTS = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tok_in_valid = 1'b0;
  logic         tok_in_ready;
  logic [127:0] tok_in_data = '0;
  logic         tok_in_last = 1'b0;
  logic         tok_out_valid;
  logic         tok_out_ready = 1'b1;
  logic [127:0] tok_out_data;
  logic         tok_out_last;
  logic         tok_reset;
  logic         l2_rd_req_valid;
  logic         l2_rd_req_ready = 1'b1;
  logic [31:0]  l2_rd_req_addr;
  logic [7:0]   l2_rd_req_tag;
  logic         l2_rd_rsp_valid = 1'b0;
  logic         l2_rd_rsp_ready;
  logic [255:0] l2_rd_rsp_data = '0;
  logic [7:0]   l2_rd_rsp_tag = '0;
  logic         l2_wr_req_valid;
  logic         l2_wr_req_ready = 1'b1;
  logic [31:0]  l2_wr_req_addr;
  logic [255:0] l2_wr_req_data;
  logic [7:0]   l2_wr_req_tag;
  logic         l2_wr_rsp_valid = 1'b0;
  logic         l2_wr_rsp_ready;
  logic [7:0]   l2_wr_rsp_tag = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         mbist_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  ssm_top dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // checking state
  logic         core_checking = 1'b0;
  logic         ring_checking = 1'b0;
  logic [PORTS-1:0] reported = '0;
  int           unknowns = 0;
  int           core_cycles = 0;
  int           ring_cycles = 0;
  int           failures = 0;

  // Record an unknown port, printing each one once.
  task automatic check(input int index, input string name, input logic parity, input logic [255:0] value);
    if (parity === 1'bx) begin
      unknowns++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XCHECK FAIL %s is unknown at %0.3f ns: %0h", name, $realtime, value);
      end
    end
  endtask

  // Sample between edges, so that every output has settled. Data ports
  // count only while their valid is high.
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      check(0, "tok_in_ready", ^tok_in_ready, tok_in_ready);
      check(1, "tok_out_valid", ^tok_out_valid, tok_out_valid);
      check(2, "tok_reset", ^tok_reset, tok_reset);
      check(3, "l2_rd_req_valid", ^l2_rd_req_valid, l2_rd_req_valid);
      check(4, "l2_rd_rsp_ready", ^l2_rd_rsp_ready, l2_rd_rsp_ready);
      check(5, "l2_wr_req_valid", ^l2_wr_req_valid, l2_wr_req_valid);
      check(6, "l2_wr_rsp_ready", ^l2_wr_rsp_ready, l2_wr_rsp_ready);
      check(7, "scan_out", ^scan_out, scan_out);
      if (tok_out_valid === 1'b1) begin
        check(8, "tok_out_data/last", ^{tok_out_data, tok_out_last}, tok_out_data);
      end
      if (l2_rd_req_valid === 1'b1) begin
        check(9, "l2_rd_req_addr/tag", ^{l2_rd_req_addr, l2_rd_req_tag}, {l2_rd_req_addr, l2_rd_req_tag});
      end
      if (l2_wr_req_valid === 1'b1) begin
        check(10, "l2_wr_req_addr/tag", ^{l2_wr_req_addr, l2_wr_req_tag}, {l2_wr_req_addr, l2_wr_req_tag});
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      check(11, "ring_out_valid", ^ring_out_valid, ring_out_valid);
      check(12, "ring_out_first", ^ring_out_first, ring_out_first);
      if (ring_out_valid === 1'b1) begin
        check(13, "ring_out_data", ^ring_out_data, ring_out_data);
      end
    end
  end

  // ring packets as they leave the node
  logic [31:0] received_header;
  logic [31:0] received_data;
  logic        received = 1'b0;
  logic        second_flit = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_first === 1'b1) begin
        received_header <= ring_out_data;
        second_flit <= 1'b1;
      end else if (second_flit) begin
        received_data <= ring_out_data;
        received <= 1'b1;
        second_flit <= 1'b0;
      end
    end
  end

  // Send one two-flit packet and wait for the next packet back.
  task automatic ring_access(input logic [3:0] kind, input logic [3:0] hops, input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] expected);
    int waited;
    @(negedge ring_clk);
    received = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = {kind, hops, 4'd0, 4'd5, address};
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!received && waited < RESPONSE_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!received) begin
      $display("XCHECK FAIL no packet back for type %0d to 0x%03x", kind, address);
      failures++;
    end else if (received_header[31:28] !== expected || received_header[19:16] !== 4'd5 || received_header[15:0] !== address) begin
      $display("XCHECK FAIL packet %08x %08x back for type %0d to 0x%03x", received_header, received_data, kind, address);
      failures++;
    end else begin
      $display("xcheck: type %0d to 0x%03x answered in %0d ring cycles: %08x %08x", kind, address, waited, received_header, received_data);
    end

    // leave idle ring cycles for the node to drain
    repeat (4) @(negedge ring_clk);
  endtask

  initial begin
    $display("xcheck: both resets asserted");

    // Checks start once each domain has had time to enter reset.
    repeat (4) @(posedge clk);
    core_checking = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_checking = 1'b1;
    #30;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);
    repeat (20) @(posedge ring_clk);

    // register traffic, then a packet for the next node
    ring_access(4'd0, 4'd0, 16'h000, 32'd0, 4'd8);
    ring_access(4'd0, 4'd0, 16'h003, 32'd0, 4'd8);
    ring_access(4'd1, 4'd0, 16'h001, 32'd1, 4'd9);
    ring_access(4'd0, 4'd0, 16'h011, 32'd0, 4'd8);
    ring_access(4'd0, 4'd0, 16'h020, 32'd0, 4'd8);
    ring_access(4'd0, 4'd2, 16'h003, 32'd0, 4'd0);

    // idle run, a core reset alone, and idle again
    repeat (RUN_CYCLES) @(posedge clk);
    $display("xcheck: core reset at %0.3f ns", $realtime);
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge clk);
    ring_access(4'd0, 4'd0, 16'h006, 32'd0, 4'd8);
    repeat (20) @(posedge clk);

    $display("xcheck: %0d core cycles and %0d ring cycles checked, %0d unknown samples, %0d ring failures",
             core_cycles, ring_cycles, unknowns, failures);
    if (unknowns == 0 && failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
