// Partition scan testbench

module ssm_part_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int CHECKED = 128;
  localparam int MAX_BITS = 8192;
  localparam real SHIFT_HALF = 5.0;
  localparam real CLK_HALF = 0.5333;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [2:0]  bc_cmd = '0;
  logic [7:0]  bc_arg = '0;
  logic [15:0] bc_b = '0;
  logic [15:0] bc_c = '0;
  logic [31:0] bc_stepx = '0;
  logic [31:0] bc_decay = '0;
  logic [13:0] bc_bist = '0;
  logic        pg_in_valid = 1'b0;
  logic [63:0] pg_in_data = '0;
  logic        pg_in_credit;
  logic        pg_out_valid;
  logic [63:0] pg_out_data;
  logic        pg_out_credit = 1'b0;
  logic        res_valid;
  logic [5:0]  res_row;
  logic [31:0] res_y;
  logic [3:0]  bist_fail;
  logic        bist_done;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ssm_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_cmd(bc_cmd),
    .bc_arg(bc_arg),
    .bc_b(bc_b),
    .bc_c(bc_c),
    .bc_stepx(bc_stepx),
    .bc_decay(bc_decay),
    .bc_bist(bc_bist),
    .pg_in_valid(pg_in_valid),
    .pg_in_data(pg_in_data),
    .pg_in_credit(pg_in_credit),
    .pg_out_valid(pg_out_valid),
    .pg_out_data(pg_out_data),
    .pg_out_credit(pg_out_credit),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_y(res_y),
    .bist_fail(bist_fail),
    .bist_done(bist_done),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real clk_half = SHIFT_HALF;
  int length [CHAINS];
  int longest;
  int errors;
  int shifts;
  int recorded;
  int seed;
  int draw;
  int expected;
  int quiet_cycles;
  real reset_ns;
  bit no_reset;
  bit shifted_in [CHAINS][MAX_BITS];
  bit shifted_out [CHAINS][MAX_BITS];
  bit watching;

  always #(clk_half) clk = ~clk;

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

  always @(posedge clk) begin
    if (watching && (pg_out_valid || res_valid || pg_in_credit || bist_done || bist_fail != 4'd0)) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL output active after reset at %0t: pg_out_valid %b res_valid %b pg_in_credit %b bist_done %b bist_fail %b",
                 $time, pg_out_valid, res_valid, pg_in_credit, bist_done, bist_fail);
      end
    end
  end

  initial begin
    errors = 0;
    shifts = 0;
    recorded = 0;
    longest = 0;
    watching = 1'b0;
    no_reset = $test$plusargs("no_reset");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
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

    // enter test mode while the reset is asserted
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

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
    // under the reset.
    @(negedge clk);
    if (!no_reset) begin
      rst_n = 1'b0;
    end else begin
      $display("leaving test mode without the reset");
    end
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    clk_half = CLK_HALF;
    if (!no_reset) begin
      #(reset_ns);
    end
    @(negedge clk);
    rst_n = 1'b1;

    // The outputs keep their reset values while the inputs stay idle.
    $display("reset released, watching the outputs for %0d cycles", quiet_cycles);
    repeat (2) @(negedge clk);
    $display("outputs: pg_out_valid %b res_valid %b pg_in_credit %b bist_done %b bist_fail %b",
             pg_out_valid, res_valid, pg_in_credit, bist_done, bist_fail);
    watching = 1'b1;
    repeat (quiet_cycles) @(negedge clk);
    watching = 1'b0;

    if (errors == 0) begin
      $display("PASS ssm_part scan: %0d chains shifted, outputs quiet for %0d cycles after reset", CHAINS, quiet_cycles);
    end else begin
      $display("FAIL ssm_part scan: %0d errors", errors);
    end
    $finish;
  end

endmodule
