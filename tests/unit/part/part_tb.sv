// Partition unit bench

`timescale 1ns / 1ps

module part_tb;

  import ssm_pkg::*;

  localparam int WORDS = QUADS * COLUMNS;
  localparam int FLITS = 2 * WORDS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [2:0]  bc_cmd = 3'd0;
  logic [7:0]  bc_arg = 8'd0;
  logic [15:0] bc_b = 16'd0;
  logic [15:0] bc_c = 16'd0;
  logic [31:0] bc_stepx = 32'd0;
  logic [31:0] bc_decay = 32'd0;
  logic [13:0] bc_bist = 14'd0;
  logic        pg_in_valid = 1'b0;
  logic [63:0] pg_in_data = 64'd0;
  logic        pg_in_credit;
  logic        pg_out_valid;
  logic [63:0] pg_out_data;
  logic        pg_out_credit = 1'b0;
  logic        res_valid;
  logic [5:0]  res_row;
  logic [31:0] res_y;
  logic [3:0]  bist_fail;
  logic        bist_done;
  logic        mbist_mode = 1'b0;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .mbist_mode(mbist_mode),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.5333 clk = !clk;

  // vectors
  logic [127:0] fill_words [WORDS];
  logic [127:0] pagein_words [WORDS];
  logic [127:0] pass1_out [WORDS];
  logic [127:0] flush_out [WORDS];
  logic [31:0]  pass1_in [193];
  logic [31:0]  pass2_in [193];
  logic [31:0]  pass1_y [64];
  logic [31:0]  pass2_y [64];
  logic [31:0]  pass_in [2][193];
  logic [31:0]  expected_y [2][64];

  // bench state
  longint      cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          pagein_credits = PGIN_DEPTH;
  int          pagein_sent = 0;
  int          pagein_limit = 0;
  logic [127:0] pagein_source [WORDS];
  int          pageout_received = 0;
  int          pageout_expected = 0;
  int          pageout_owed = 0;
  logic [63:0] pageout_flits [FLITS];
  int          results_received = 0;
  logic [31:0] result_y [64];
  int          result_count [64];
  longint      last_step_cycle = -100;
  longint      first_step_cycle = 0;
  longint      round_end_cycle = 0;
  longint      first_flit_cycle = -1;
  longint      first_result_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // report a check
  task automatic check(input string name, input int errors);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d mismatches)", name, errors);
      failed++;
    end
  endtask

  // one broadcast command, driven between edges
  task automatic command(input bc_cmd_t cmd, input logic [7:0] arg, input logic [15:0] b,
                         input logic [15:0] c, input logic [31:0] stepx, input logic [31:0] decay);
    @(negedge clk);
    bc_valid = 1'b1;
    bc_cmd = cmd;
    bc_arg = arg;
    bc_b = b;
    bc_c = c;
    bc_stepx = stepx;
    bc_decay = decay;
    @(negedge clk);
    bc_valid = 1'b0;
    bc_cmd = BC_NOP;
  endtask

  // page-in link: send a flit against each credit, with random gaps
  always @(negedge clk) begin
    pg_in_valid = 1'b0;
    if (rst_n && pagein_credits > 0 && pagein_sent < pagein_limit && $urandom_range(0, 4) != 0) begin
      pg_in_valid = 1'b1;
      pg_in_data = pagein_sent[0] ? pagein_source[pagein_sent/2][127:64] : pagein_source[pagein_sent/2][63:0];
      pagein_sent++;
      pagein_credits--;
    end
  end

  always @(posedge clk) begin
    if (rst_n && pg_in_credit) begin
      pagein_credits++;
    end
  end

  // page-out link: take every flit and return its credit later
  always @(posedge clk) begin
    if (rst_n && pg_out_valid) begin
      if (first_flit_cycle < 0) begin
        first_flit_cycle = cycle;
      end
      if (pageout_received < FLITS) begin
        pageout_flits[pageout_received] = pg_out_data;
      end
      pageout_received++;
      pageout_owed++;
    end
  end

  always @(negedge clk) begin
    pg_out_credit = 1'b0;
    if (pageout_owed > 0 && $urandom_range(0, 3) != 0) begin
      pg_out_credit = 1'b1;
      pageout_owed--;
    end
  end

  // results
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (first_result_cycle < 0) begin
        first_result_cycle = cycle;
      end
      result_y[res_row] = res_y;
      result_count[res_row]++;
      results_received++;
    end
  end

  // run one pass the way the top does
  task automatic run_pass(input int index, input logic [7:0] flags, input bit random_gaps);
    int lanes_in_round;
    int flits_per_step;
    logic [31:0] decay;
    decay = index < 2 ? pass_in[index][0] : 32'd0;
    results_received = 0;
    foreach (result_count[row]) begin
      result_count[row] = 0;
    end

    // step*x of round 0, then the pass
    for (int slot = 0; slot < LANES * 4; slot++) begin
      if (index < 2 && slot / 4 < QUADS / 4) begin
        command(BC_STEPX, 8'(slot), 16'd0, 16'd0, pass_in[index][1 + slot], 32'd0);
      end
    end
    command(BC_PASS, flags, 16'd0, 16'd0, 32'd0, decay);

    for (int round = 0; round < ROUNDS; round++) begin
      lanes_in_round = QUADS - round * LANES < LANES ? QUADS - round * LANES : LANES;
      flits_per_step = 2 * lanes_in_round;
      for (int column = 0; column < COLUMNS; column++) begin
        // pace by the page-out room and the four-cycle step rule
        if (flags[0] || flags[2]) begin
          while (pageout_expected + flits_per_step - pageout_received > PGOUT_DEPTH) begin
            @(negedge clk);
          end
        end
        while (cycle + 1 - last_step_cycle < 4 || (random_gaps && $urandom_range(0, 3) == 0)) begin
          @(negedge clk);
        end
        @(negedge clk);
        bc_valid = 1'b1;
        bc_cmd = BC_STEP;
        bc_b = index < 2 ? pass_in[index][65 + column][15:0] : 16'd0;
        bc_c = index < 2 ? pass_in[index][129 + column][15:0] : 16'd0;
        last_step_cycle = cycle;
        if (round == 0 && column == 0) begin
          first_step_cycle = cycle;
          first_flit_cycle = -1;
          first_result_cycle = -1;
        end
        if (round == 0 && column == COLUMNS - 1) begin
          round_end_cycle = cycle;
        end
        if (flags[0] || flags[2]) begin
          pageout_expected += flits_per_step;
        end
        @(negedge clk);
        bc_valid = 1'b0;

        // step*x of the next round in the gap after its first step
        if (column < LANES * 4 && round + 1 < ROUNDS && index < 2) begin
          if ((round + 1) * LANES + column / 4 < QUADS) begin
            bc_valid = 1'b1;
            bc_cmd = BC_STEPX;
            bc_arg = 8'(column);
            bc_stepx = pass_in[index][1 + 4 * (round + 1) * LANES + column];
            @(negedge clk);
            bc_valid = 1'b0;
          end
        end
      end
    end
  endtask

  // wait for a count or give up
  task automatic wait_for(input string what, ref int count, input int target);
    int guard;
    guard = 0;
    while (count < target && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (count < target) begin
      $display("timeout waiting for %s: %0d of %0d", what, count, target);
    end
  endtask

  function automatic int compare_words(input logic [127:0] expected [WORDS]);
    int errors;
    errors = 0;
    for (int word = 0; word < WORDS; word++) begin
      if ({pageout_flits[2*word+1], pageout_flits[2*word]} !== expected[word]) begin
        if (errors < 4) begin
          $display("  word %0d: got %h expected %h", word, {pageout_flits[2*word+1], pageout_flits[2*word]}, expected[word]);
        end
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int compare_results(input int index);
    int errors;
    errors = 0;
    for (int row = 0; row < 64; row++) begin
      if (result_count[row] != 1 || result_y[row] !== expected_y[index][row]) begin
        if (errors < 4) begin
          $display("  row %0d: got %h (%0d times) expected %h", row, result_y[row], result_count[row], expected_y[index][row]);
        end
        errors++;
      end
    end
    return errors;
  endfunction

  // March C- through the broadcast BIST operation
  task automatic bist_op(input logic write, input logic read, input logic data, input logic clear,
                         input logic last, input int address);
    @(negedge clk);
    bc_bist = {1'b1, write, read, data, clear, last, 8'(address)};
  endtask

  task automatic march;
    bist_op(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 0);
    for (int address = 1; address < 256; address++) begin
      bist_op(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, address);
    end
    for (int address = 0; address < 256; address++) begin
      bist_op(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, address);
      bist_op(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, address);
    end
    for (int address = 0; address < 256; address++) begin
      bist_op(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, address);
      bist_op(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, address);
    end
    for (int address = 255; address >= 0; address--) begin
      bist_op(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, address);
      bist_op(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, address);
    end
    for (int address = 255; address >= 0; address--) begin
      bist_op(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, address);
      bist_op(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, address);
    end
    for (int address = 0; address < 256; address++) begin
      bist_op(1'b0, 1'b1, 1'b0, 1'b0, address == 255, address);
    end
    @(negedge clk);
    bc_bist = 14'd0;
  endtask

  initial begin
    string directory;
    int    fault_macro;
    int    errors;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/part/vectors";
    end
    if (!$value$plusargs("fault_macro=%d", fault_macro)) begin
      fault_macro = -1;
    end
    $readmemh({directory, "/fill.hex"}, fill_words);
    $readmemh({directory, "/pagein.hex"}, pagein_words);
    $readmemh({directory, "/pass1_out.hex"}, pass1_out);
    $readmemh({directory, "/flush_out.hex"}, flush_out);
    $readmemh({directory, "/pass1_in.hex"}, pass1_in);
    $readmemh({directory, "/pass2_in.hex"}, pass2_in);
    $readmemh({directory, "/pass1_y.hex"}, pass1_y);
    $readmemh({directory, "/pass2_y.hex"}, pass2_y);
    pass_in[0] = pass1_in;
    pass_in[1] = pass2_in;
    expected_y[0] = pass1_y;
    expected_y[1] = pass2_y;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // fill the first state
    $display("fill: %0d flits", FLITS);
    pagein_source = fill_words;
    command(BC_FILL, 8'd1, 16'd0, 16'd0, 32'd0, 32'd0);
    pagein_limit = FLITS;
    wait_for("fill", pagein_sent, FLITS);
    wait_for("fill credits", pagein_credits, PGIN_DEPTH);

    // paged pass with the next state paged in behind its reads
    $display("pass 1: paged, page-in behind the reads, random step gaps");
    pagein_source = pagein_words;
    pagein_sent = 0;
    pageout_received = 0;
    pageout_expected = 0;
    run_pass(0, 8'b1001, 1'b1);
    wait_for("pass 1 page-out", pageout_received, FLITS);
    wait_for("pass 1 results", results_received, 64);
    wait_for("pass 1 page-in credits", pagein_credits, PGIN_DEPTH);
    $display("pass 1: first flit %0d cycles after the first step, first result %0d cycles after the last step of round 0",
             first_flit_cycle - first_step_cycle, first_result_cycle - round_end_cycle);
    check("pass1_pageout", compare_words(pass1_out));
    check("pass1_results", compare_results(0));
    check("pass1_pagein_complete", pagein_sent == FLITS ? 0 : 1);

    // resident pass on the paged-in state, steps every four cycles
    $display("pass 2: resident with write-back");
    pageout_received = 0;
    pageout_expected = 0;
    run_pass(1, 8'b0010, 1'b0);
    wait_for("pass 2 results", results_received, 64);
    $display("pass 2: first result %0d cycles after the last step of round 0", first_result_cycle - round_end_cycle);
    check("pass2_results", compare_results(1));
    check("pass2_no_pageout", pageout_received);

    // flush the resident state
    $display("flush");
    repeat (20) @(negedge clk);
    results_received = 0;
    run_pass(2, 8'b0100, 1'b1);
    wait_for("flush page-out", pageout_received, FLITS);
    repeat (100) @(negedge clk);
    $display("flush: first flit %0d cycles after the first step", first_flit_cycle - first_step_cycle);
    check("flush_pageout", compare_words(flush_out));
    check("flush_no_results", results_received);

    // memory BIST with the collars selected
    $display("memory BIST, fault in macro %0d", fault_macro);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    mbist_mode = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    march();
    repeat (4) @(negedge clk);
    errors = bist_done ? 1 : 0;
    repeat (4) @(negedge clk);
    errors += bist_done ? 0 : 1;
    check("bist_done_after_compare", errors);
    check("bist_fail", bist_fail !== (fault_macro < 0 ? 4'd0 : 4'(1 << fault_macro)));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
