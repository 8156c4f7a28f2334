// Top scan testbench

module ssm_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 40;
  localparam int CHECKED = 128;
  localparam int MAX_BITS = 8192;
  localparam int REGISTERS = 13;
  localparam real SHIFT_HALF = 5.0;
  localparam real CLK_HALF = 0.5333;
  localparam real RING_HALF = 2.5;

  // register addresses, reset values and the bits that must match
  localparam logic [15:0] ADDRESS [REGISTERS] = '{
    16'h000, 16'h001, 16'h002, 16'h003, 16'h004, 16'h005, 16'h006,
    16'h007, 16'h008, 16'h009, 16'h010, 16'h011, 16'h020};
  localparam string NAME [REGISTERS] = '{
    "ID", "CTRL", "CMD", "STATUS", "CTX_BASE", "CTX_STRIDE", "PASSES",
    "ERROR", "L2_STALE", "L2_OUTSTANDING", "MBIST_CTRL", "MBIST_STATUS", "RING_STATUS"};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h55D0_0000, 32'h1, 32'h0, 32'h4, 32'h0, 32'h0002_0000, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  // STATUS bits 15:8 name the resident context, which only counts while dirty.
  localparam logic [31:0] COMPARED [REGISTERS] = '{
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          tok_in_valid = 1'b0;
  logic          tok_in_ready;
  logic [127:0]  tok_in_data = '0;
  logic          tok_in_last = 1'b0;
  logic          tok_out_valid;
  logic          tok_out_ready = 1'b1;
  logic [127:0]  tok_out_data;
  logic          tok_out_last;
  logic          tok_reset;
  logic          l2_rd_req_valid;
  logic          l2_rd_req_ready = 1'b1;
  logic [31:0]   l2_rd_req_addr;
  logic [7:0]    l2_rd_req_tag;
  logic          l2_rd_rsp_valid = 1'b0;
  logic          l2_rd_rsp_ready;
  logic [255:0]  l2_rd_rsp_data = '0;
  logic [7:0]    l2_rd_rsp_tag = '0;
  logic          l2_wr_req_valid;
  logic          l2_wr_req_ready = 1'b1;
  logic [31:0]   l2_wr_req_addr;
  logic [255:0]  l2_wr_req_data;
  logic [7:0]    l2_wr_req_tag;
  logic          l2_wr_rsp_valid = 1'b0;
  logic          l2_wr_rsp_ready;
  logic [7:0]    l2_wr_rsp_tag = '0;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_first = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic          ring_out_first;
  logic [31:0]   ring_out_data;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic          mbist_mode = 1'b0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;

  ssm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tok_in_valid(tok_in_valid),
    .tok_in_ready(tok_in_ready),
    .tok_in_data(tok_in_data),
    .tok_in_last(tok_in_last),
    .tok_out_valid(tok_out_valid),
    .tok_out_ready(tok_out_ready),
    .tok_out_data(tok_out_data),
    .tok_out_last(tok_out_last),
    .tok_reset(tok_reset),
    .l2_rd_req_valid(l2_rd_req_valid),
    .l2_rd_req_ready(l2_rd_req_ready),
    .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_req_tag(l2_rd_req_tag),
    .l2_rd_rsp_valid(l2_rd_rsp_valid),
    .l2_rd_rsp_ready(l2_rd_rsp_ready),
    .l2_rd_rsp_data(l2_rd_rsp_data),
    .l2_rd_rsp_tag(l2_rd_rsp_tag),
    .l2_wr_req_valid(l2_wr_req_valid),
    .l2_wr_req_ready(l2_wr_req_ready),
    .l2_wr_req_addr(l2_wr_req_addr),
    .l2_wr_req_data(l2_wr_req_data),
    .l2_wr_req_tag(l2_wr_req_tag),
    .l2_wr_rsp_valid(l2_wr_rsp_valid),
    .l2_wr_rsp_ready(l2_wr_rsp_ready),
    .l2_wr_rsp_tag(l2_wr_rsp_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real clk_half = SHIFT_HALF;
  real ring_half = SHIFT_HALF;
  int length [CHAINS];
  int longest;
  int errors;
  int shifts;
  int recorded;
  int seed;
  int draw;
  int expected;
  int lanes;
  int quiet_cycles;
  real reset_ns;
  bit core_reset_only;
  bit no_reset;
  bit shifted_in [CHAINS][MAX_BITS];
  bit shifted_out [CHAINS][MAX_BITS];
  bit watching;
  bit ring_watching;

  // Start ring_clk a set time after clk (+ring_lag_ns), so that in shift
  // the chain that crosses from clk to ring_clk sees its capturing clock
  // late, which only the lockup latch tolerates.
  always #(clk_half) clk = ~clk;

  initial begin
    real ring_lag;
    if (!$value$plusargs("ring_lag_ns=%f", ring_lag)) begin
      ring_lag = 0.0;
    end
    #(ring_lag);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // Drive new scan inputs after the falling edge, and take scan_out there,
  // when it shows the last flop's value after the rising edge.
  task automatic shift(input int cycles, input bit record);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (record && shifts > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          shifted_out[chain][shifts - 1] = scan_out[chain];
        end
        recorded = shifts;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        draw = $random(seed);
        scan_in[chain] = draw[16];
        if (record) begin
          shifted_in[chain][shifts] = scan_in[chain];
        end
      end
      shifts++;
    end
  endtask

  // Bit e of scan_out, taken after edge e + 1, is bit e + 1 - L of scan_in,
  // inverted once by each of the L flops.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int edge_index = delay - 1; edge_index < recorded; edge_index++) begin
      if (shifted_out[chain][edge_index] != (shifted_in[chain][edge_index + 1 - delay] ^ delay[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the delay at which a chain's output matches its input.
  function automatic int measured_length(int chain);
    for (int delay = 1; delay + CHECKED <= recorded; delay++) begin
      if (mismatches(chain, delay) == 0) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // Read a register over the ring: a read packet with a hop count of zero,
  // answered by a read response with the same address.
  task automatic ring_read(input logic [15:0] address, output logic [31:0] data, output bit answered);
    logic [31:0] header;
    answered = 1'b0;
    data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = {4'd0, 4'd0, 4'd0, 4'd0, address};
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int cycle = 0; cycle < 200 && !answered; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid && ring_out_first) begin
        header = ring_out_data;
        for (int wait_cycle = 0; wait_cycle < 8; wait_cycle++) begin
          @(negedge ring_clk);
          if (ring_out_valid && !ring_out_first) begin
            break;
          end
        end
        data = ring_out_data;
        if (header[31:28] != 4'd8 || header[15:0] != address) begin
          $display("FAIL register 0x%03h: response header 0x%08h", address, header);
          errors++;
        end
        answered = 1'b1;
      end
    end
    repeat (4) @(negedge ring_clk);
  endtask

  // the engine must stay silent after reset
  always @(posedge clk) begin
    if (watching && (tok_out_valid || l2_rd_req_valid || l2_wr_req_valid)) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL output after reset at %0t: tok_out_valid %b l2_rd_req_valid %b l2_wr_req_valid %b",
                 $time, tok_out_valid, l2_rd_req_valid, l2_wr_req_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_watching && ring_out_valid) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL ring flit sent after reset at %0t: 0x%08h first %b", $time, ring_out_data, ring_out_first);
      end
    end
  end

  initial begin
    logic [31:0] value;
    bit answered;
    errors = 0;
    shifts = 0;
    recorded = 0;
    longest = 0;
    watching = 1'b0;
    ring_watching = 1'b0;
    core_reset_only = $test$plusargs("core_reset_only");
    no_reset = $test$plusargs("no_reset");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = 1;
    end
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 20.0;
    end
    if (!$value$plusargs("quiet_cycles=%d", quiet_cycles)) begin
      quiet_cycles = 500;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected)) begin
        $display("FAIL no expected length for chain %0d", chain);
        $finish;
      end
      length[chain] = expected;
      longest = expected > longest ? expected : longest;
    end
    if (longest + CHECKED + 1 > MAX_BITS) begin
      $display("FAIL chains longer than the testbench's record of %0d bits", MAX_BITS);
      $finish;
    end

    // enter test mode while both resets are asserted
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // shift a random pattern through every chain
    $display("shifting %0d cycles through %0d chains", longest + CHECKED, CHAINS);
    shift(longest + CHECKED + 1, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, length[chain]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d bits checked", chain, length[chain],
                 length[chain] % 2 ? "inverting" : "not inverting", recorded - length[chain] + 1);
      end else begin
        errors++;
        $display("FAIL chain %0d: %0d of %0d bits wrong for %0d flops, measured length %0d", chain, wrong,
                 recorded - length[chain] + 1, length[chain], measured_length(chain));
      end
    end

    // The pattern leaves random contents in every chain. Leave test mode
    // under both resets.
    @(negedge clk);
    if (no_reset) begin
      $display("leaving test mode without the resets");
    end else if (core_reset_only) begin
      $display("leaving test mode with only the core reset asserted");
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    clk_half = CLK_HALF;
    ring_half = RING_HALF;
    if (!no_reset) begin
      #(reset_ns);
    end
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // No flit, request or result may appear without a cause.
    $display("resets released, watching the outputs for %0d cycles", quiet_cycles);
    repeat (8) @(negedge clk);
    watching = 1'b1;
    ring_watching = 1'b1;
    repeat (quiet_cycles) @(negedge clk);
    ring_watching = 1'b0;
    if (tok_reset) begin
      $display("FAIL tok_reset still high");
      errors++;
    end

    // every register holds its reset value
    for (int index = 0; index < REGISTERS; index++) begin
      logic [31:0] reset_value;
      reset_value = RESET_VALUE[index] + (index == 0 ? 32'(lanes) : 32'd0);
      ring_read(ADDRESS[index], value, answered);
      if (!answered) begin
        $display("FAIL %0s (0x%03h): no response", NAME[index], ADDRESS[index]);
        errors++;
      end else if ((value & COMPARED[index]) != reset_value) begin
        $display("FAIL %0s (0x%03h) reads 0x%08h, reset value 0x%08h", NAME[index], ADDRESS[index], value, reset_value);
        errors++;
      end else begin
        $display("%0s (0x%03h) reads 0x%08h", NAME[index], ADDRESS[index], value);
      end
    end
    watching = 1'b0;

    if (errors == 0) begin
      $display("PASS ssm_top scan: %0d chains shifted, no flit or request for %0d cycles after reset, %0d registers at reset",
               CHAINS, quiet_cycles, REGISTERS);
    end else begin
      $display("FAIL ssm_top scan: %0d errors", errors);
    end
    $finish;
  end

endmodule
