// Token path unit testbench

`timescale 1ns / 1ps

module token_tb;
  import ssm_pkg::*;

  localparam int MAX_PACKETS = 9;
  localparam int SLOTS = 4 * LANES;
  // B and C groups start every 16 cycles and x groups about every 20 (two x/z entries),
  // 1,883 cycles in all. The next packet's B and C groups and the last quad's x groups lie
  // on the pass's path, so a slower rate shows in the pass interval (a group every 31 cycles
  // gave 6,401 cycles in the top testbench's workload run).
  localparam int CONV_LIMIT = 1950;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             port_rst = 1'b1;
  logic             tok_in_valid = 1'b0;
  logic             tok_in_ready;
  logic [127:0]     tok_in_data = '0;
  logic             tok_in_last = 1'b0;
  logic             tok_out_valid;
  logic             tok_out_ready = 1'b0;
  logic [127:0]     tok_out_data;
  logic             tok_out_last;
  logic             enable = 1'b1;
  logic             error_framing;
  logic             next_valid;
  logic [15:0]      next_ctx;
  logic             load_free;
  logic             hist_wr_valid = 1'b0;
  logic             hist_wr_ready;
  logic [6:0]       hist_wr_index = '0;
  logic             param_wr_valid = 1'b0;
  logic             param_wr_ready;
  logic [6:0]       param_wr_index = '0;
  logic             load_capture = 1'b0;
  logic [255:0]     load_data = '0;
  logic             load_done = 1'b0;
  logic             hist_dirty;
  logic             hist_rd_valid = 1'b0;
  logic             hist_rd_ready;
  logic [6:0]       hist_rd_index = '0;
  logic             hist_rd_data_valid;
  logic [255:0]     hist_rd_data;
  logic             hist_out_done = 1'b0;
  logic             pass_ready;
  logic             pass_start = 1'b0;
  logic [3:0][31:0] decay;
  logic             stepx_valid;
  logic             stepx_ready = 1'b0;
  logic [3:0]       stepx_slot;
  logic [3:0][31:0] stepx;
  logic             bc_read = 1'b0;
  logic [5:0]       bc_n = '0;
  logic [15:0]      b_value;
  logic [15:0]      c_value;
  logic             res_valid = 1'b0;
  logic [5:0]       res_row = '0;
  logic [3:0][31:0] res_y = '0;
  logic             gate_free;
  logic             pass_done;
  logic             mbist_mode = 1'b0;
  bist_op_t         bist = '0;
  logic [4:0]       bist_fail;

  ssm_token_path dut (.*);

  always #0.5333 clk = !clk;

  // expected values
  logic [127:0] tok_in_mem [TOKEN_BEATS*MAX_PACKETS];
  logic [127:0] tok_out_mem [RESULT_BEATS*MAX_PACKETS];
  logic [255:0] hist_in_mem [HISTORY_BEATS*MAX_PACKETS];
  logic [255:0] param_in_mem [PARAM_BEATS*MAX_PACKETS];
  logic [255:0] hist_out_mem [HISTORY_BEATS*MAX_PACKETS];
  logic [31:0]  decay_mem [4*MAX_PACKETS];
  logic [31:0]  stepx_mem [256*MAX_PACKETS];
  logic [31:0]  bc_mem [64*MAX_PACKETS];
  logic [31:0]  y_mem [256*MAX_PACKETS];

  string test;
  string data;
  string case_folder;
  int    packets;
  int    errors = 0;
  int    seed = 1;
  int    cycle = 0;
  bit    stalls = 1'b0;
  bit    resident = 1'b0;
  int    framing_beat = -1;
  int    framing_seen = 0;
  int    loaded_at = 0;
  bit    reloads = 1'b0;
  int    d_reloads = 0;
  int    step_reloads = 0;

  int    headers_seen = 0;
  int    header_ctx [MAX_PACKETS];
  int    gate_credits_back = 0;
  int    rounds_started = 0;
  int    slots_taken = 0;
  int    beats_out = 0;
  int    passes_done = 0;
  bit    loads_finished = 1'b0;
  logic  next_valid_before = 1'b0;

  int    result_pass [$];
  int    result_round [$];
  int    result_time [$];

  logic [255:0] page_out [HISTORY_BEATS];
  int           page_out_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endfunction

  // rows of a pass up to the end of a round, since the last round is short at three lanes
  function automatic int round_rows(int round);
    return (round + 1) * SLOTS < 64 ? (round + 1) * SLOTS : 64;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // count headers and credits
  always @(negedge clk) begin
    if (!rst) begin
      if (next_valid && !next_valid_before) begin
        if (headers_seen < MAX_PACKETS) begin
          header_ctx[headers_seen] = int'(next_ctx);
        end
        headers_seen++;
      end
      if (gate_free) begin
        gate_credits_back++;
      end
      if (error_framing) begin
        framing_seen++;
      end
      if (pass_done) begin
        passes_done++;
        $display("cycle %0d: pass %0d done", cycle, passes_done - 1);
      end
    end
    next_valid_before = next_valid;
  end

  // feed token packets
  task automatic feed_tokens();
    for (int beat = 0; beat < packets * TOKEN_BEATS; beat++) begin
      while (stalls && chance(30)) begin
        @(negedge clk);
      end
      tok_in_valid = 1'b1;
      tok_in_data = tok_in_mem[beat];
      tok_in_last = (beat % TOKEN_BEATS) == TOKEN_BEATS - 1;
      if (beat == framing_beat) begin
        tok_in_last = !tok_in_last;
      end
      while (!tok_in_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      tok_in_valid = 1'b0;
      tok_in_last = 1'b0;
      if (beat % TOKEN_BEATS == TOKEN_BEATS - 1) begin
        $display("cycle %0d: packet %0d taken", cycle, beat / TOKEN_BEATS);
      end
    end
  endtask

  // load history and parameters, page history out
  task automatic load_and_page();
    for (int packet = 0; packet < packets; packet++) begin
      while (headers_seen <= packet || !load_free) begin
        @(negedge clk);
      end
      if (header_ctx[packet] != int'(tok_in_mem[packet * TOKEN_BEATS][79:64])) begin
        fail($sformatf("packet %0d: next_ctx %0d", packet, header_ctx[packet]));
      end

      // write history unless it stayed resident
      if (!resident || packet == 0) begin
        for (int index = 0; index < HISTORY_BEATS; index++) begin
          load_capture = 1'b1;
          load_data = hist_in_mem[packet * HISTORY_BEATS + index];
          @(negedge clk);
          load_capture = 1'b0;
          hist_wr_valid = 1'b1;
          hist_wr_index = 7'(index);
          while (!hist_wr_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
          hist_wr_valid = 1'b0;
          @(negedge clk);
        end
      end
      for (int index = 0; index < PARAM_BEATS; index++) begin
        load_capture = 1'b1;
        load_data = param_in_mem[packet * PARAM_BEATS + index];
        @(negedge clk);
        load_capture = 1'b0;
        param_wr_valid = 1'b1;
        param_wr_index = 7'(index);
        while (!param_wr_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        param_wr_valid = 1'b0;
        @(negedge clk);
      end
      load_done = 1'b1;
      @(negedge clk);
      load_done = 1'b0;
      $display("cycle %0d: packet %0d loaded, context %0d", cycle, packet, header_ctx[packet]);
      loaded_at = cycle;

      // read the updated history back
      while (!hist_dirty) begin
        @(negedge clk);
      end
      $display("cycle %0d: packet %0d convolved", cycle, packet);

      // The first packet waits for no earlier pass, so it shows the convolution's own rate.
      if (packet == 0 && !stalls) begin
        $display("FIGURE conv_cycles %0d", cycle - loaded_at);
        if (cycle - loaded_at > CONV_LIMIT) begin
          fail($sformatf("convolution took %0d cycles, limit %0d", cycle - loaded_at, CONV_LIMIT));
        end
      end
      if (!resident || packet == packets - 1) begin
        page_out_count = 0;
        for (int index = 0; index < HISTORY_BEATS; index++) begin
          hist_rd_valid = 1'b1;
          hist_rd_index = 7'(index);
          while (!hist_rd_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
          hist_rd_valid = 1'b0;
          while (stalls && chance(50)) begin
            @(negedge clk);
          end
        end
        while (page_out_count < HISTORY_BEATS) begin
          @(negedge clk);
        end
        for (int index = 0; index < HISTORY_BEATS; index++) begin
          if (page_out[index] !== hist_out_mem[packet * HISTORY_BEATS + index]) begin
            fail($sformatf("packet %0d: history beat %0d", packet, index));
          end
        end
        $display("cycle %0d: packet %0d history read back", cycle, packet);
      end
      hist_out_done = 1'b1;
      @(negedge clk);
      hist_out_done = 1'b0;
    end
    loads_finished = 1'b1;
  endtask

  // capture history beats, and check that each holds until the next one
  always @(negedge clk) begin
    if (hist_rd_data_valid) begin
      page_out[page_out_count] = hist_rd_data;
      page_out_count++;
    end else if (!rst && page_out_count > 0 && page_out_count <= HISTORY_BEATS && hist_dirty
                 && hist_rd_data !== page_out[page_out_count - 1]) begin
      fail($sformatf("history beat %0d not held", page_out_count - 1));
    end
  end

  // take step*x slots in stream order
  task automatic take_stepx();
    for (int slot = 0; slot < packets * 64; slot++) begin
      int pass;
      int row;
      pass = slot / 64;
      row = slot % 64;

      // stay at most one round ahead of the started rounds
      while (pass * ROUNDS + row / SLOTS > rounds_started) begin
        @(negedge clk);
      end
      stepx_ready = !stalls || chance(60);
      while (!(stepx_valid && stepx_ready)) begin
        @(negedge clk);
        stepx_ready = !stalls || chance(60);
      end
      if (int'(stepx_slot) != row % SLOTS) begin
        fail($sformatf("pass %0d row %0d: slot %0d", pass, row, stepx_slot));
      end
      for (int head = 0; head < 4; head++) begin
        if (stepx[head] !== stepx_mem[pass * 256 + row * 4 + head]) begin
          fail($sformatf("pass %0d row %0d head %0d: stepx %h, expected %h", pass, row, head,
                         stepx[head], stepx_mem[pass * 256 + row * 4 + head]));
        end
      end
      @(negedge clk);
      stepx_ready = 1'b0;
      slots_taken++;
    end
  endtask

  // run passes as the sequencer does
  logic [4:0]  bc_check_pipe = '0;
  logic [31:0] bc_expected [$];
  logic [31:0] bc_wanted;

  always @(negedge clk) begin
    if (bc_check_pipe[4]) begin
      bc_wanted = bc_expected.pop_front();
      if ({c_value, b_value} !== bc_wanted) begin
        fail($sformatf("B/C lookup: %h, expected %h", {c_value, b_value}, bc_wanted));
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bc_check_pipe <= '0;
    end else begin
      bc_check_pipe <= {bc_check_pipe[3:0], bc_read};
    end
  end

  task automatic run_passes();
    int rounds_used;
    rounds_used = 0;
    for (int pass = 0; pass < packets; pass++) begin
      while (slots_taken < pass * 64 + SLOTS || !pass_ready) begin
        @(negedge clk);
      end
      pass_start = 1'b1;
      @(negedge clk);
      pass_start = 1'b0;
      $display("cycle %0d: pass %0d started", cycle, pass);
      @(negedge clk);
      for (int head = 0; head < 4; head++) begin
        if (decay[head] !== decay_mem[pass * 4 + head]) begin
          fail($sformatf("pass %0d head %0d: decay %h, expected %h", pass, head, decay[head],
                         decay_mem[pass * 4 + head]));
        end
      end
      for (int round = 0; round < ROUNDS; round++) begin
        while (slots_taken < pass * 64 + round_rows(round)) begin
          @(negedge clk);
        end
        rounds_started++;
        for (int column = 0; column < 64; column++) begin

          // take a gate credit before the column that releases the round's results
          if (column == 63) begin
            while (rounds_used >= GATE_ROUNDS + gate_credits_back) begin
              @(negedge clk);
            end
            rounds_used++;
          end
          bc_read = 1'b1;
          bc_n = 6'(column);
          bc_expected.push_back(bc_mem[pass * 64 + column]);
          @(negedge clk);
          bc_read = 1'b0;
          repeat (3) @(negedge clk);
        end
        result_pass.push_back(pass);
        result_round.push_back(round);
        result_time.push_back(cycle + 20);
      end
    end
  endtask

  // return results a round late
  task automatic send_results();
    for (int job = 0; job < packets * ROUNDS; job++) begin
      int pass;
      int round;
      while (result_pass.size() == 0) begin
        @(negedge clk);
      end
      while (cycle < result_time[0]) begin
        @(negedge clk);
      end
      pass = result_pass.pop_front();
      round = result_round.pop_front();
      void'(result_time.pop_front());
      for (int index = 0; index < round_rows(round) - round * SLOTS; index++) begin
        int row;
        row = round * SLOTS + index;
        res_valid = 1'b1;
        res_row = 6'(row);
        for (int head = 0; head < 4; head++) begin
          res_y[head] = y_mem[pass * 256 + row * 4 + head];
        end
        @(negedge clk);
        res_valid = 1'b0;
        repeat (3) @(negedge clk);
      end
    end
  endtask

  // check output beats
  task automatic take_output();
    int hold;
    hold = 0;
    while (beats_out < packets * RESULT_BEATS) begin
      if (test == "stall" && beats_out == 6 && hold == 0) begin
        hold = 1;
        tok_out_ready = 1'b0;
        $display("cycle %0d: holding tok_out_ready low", cycle);
        repeat (3000) @(negedge clk);
        $display("cycle %0d: releasing tok_out_ready", cycle);
      end
      tok_out_ready = !stalls || chance(70);
      if (tok_out_valid && tok_out_ready) begin
        if (tok_out_data !== tok_out_mem[beats_out]) begin
          fail($sformatf("output beat %0d: %h, expected %h", beats_out, tok_out_data, tok_out_mem[beats_out]));
        end
        if (tok_out_last !== (beats_out % RESULT_BEATS == RESULT_BEATS - 1)) begin
          fail($sformatf("output beat %0d: last %b", beats_out, tok_out_last));
        end
        beats_out++;
      end
      @(negedge clk);
    end
    tok_out_ready = 1'b0;
  endtask

  // force reloads of the held D and step in fetch counts 3 to 15 of a group
  // Each reload reads the same word again through the extra port of the parameter macro,
  // so only a grant that lands on a word still in use can change an output. D is reloaded
  // just after a result burst, because the gate may not take a row before it is back.
  task automatic force_reloads();
    int last_result;
    last_result = 0;
    forever begin
      @(negedge clk);
      if (res_valid) begin
        last_result = cycle;
      end
      if (!dut.u_front.fetch_busy || dut.u_front.fetch_count < 4'd3 || !chance(20)) begin
        continue;
      end
      if (chance(50) && dut.u_params.d_ready && last_result != 0 && cycle - last_result > 8
          && cycle - last_result < 100) begin
        force dut.u_params.d_ready = 1'b0;
        @(negedge clk);
        release dut.u_params.d_ready;
        d_reloads++;
      end else if (dut.u_params.step_ready) begin
        force dut.u_params.step_ready = 1'b0;
        @(negedge clk);
        release dut.u_params.step_ready;
        step_reloads++;
      end
    end
  endtask

  // start every bench process
  task automatic run_workers();
    fork
      if (reloads) begin
        force_reloads();
      end
      feed_tokens();
      load_and_page();
      take_stepx();
      run_passes();
      send_results();
      take_output();
    join
  endtask

  // return the bench to idle
  task automatic clear_bench();
    tok_in_valid = 1'b0;
    tok_in_last = 1'b0;
    tok_out_ready = 1'b0;
    hist_wr_valid = 1'b0;
    hist_rd_valid = 1'b0;
    param_wr_valid = 1'b0;
    load_done = 1'b0;
    hist_out_done = 1'b0;
    pass_start = 1'b0;
    stepx_ready = 1'b0;
    bc_read = 1'b0;
    res_valid = 1'b0;
    headers_seen = 0;
    gate_credits_back = 0;
    rounds_started = 0;
    slots_taken = 0;
    beats_out = 0;
    passes_done = 0;
    loads_finished = 1'b0;
    page_out_count = 0;
    framing_seen = 0;
    result_pass.delete();
    result_round.delete();
    result_time.delete();
    bc_expected.delete();
  endtask

  // report and stop
  task automatic finish_test();
    if (errors == 0) begin
      $display("TEST %s PASSED at cycle %0d", test, cycle);
    end else begin
      $display("TEST %s FAILED with %0d errors", test, errors);
    end
    $finish;
  endtask

  // write zeros everywhere, read them back
  // With +ram_fault naming one macro, only that macro's fail bit may rise.
  task automatic run_bist();
    string    fault;
    int       expected;
    bist_op_t operation;
    expected = 0;
    if ($value$plusargs("ram_fault=%s", fault)) begin
      expected = fault == "u_hist0_ram" ? 1 : fault == "u_hist1_ram" ? 2 : fault == "u_param_ram" ? 4
               : fault == "u_xz_ram" ? 8 : fault == "u_bc_ram" ? 16 : 0;
    end
    mbist_mode = 1'b1;
    repeat (4) @(negedge clk);
    port_rst = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    $display("cycle %0d: march of zeros, fault in '%s'", cycle, fault);
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < 256; address++) begin
        operation = '0;
        operation.active = 1'b1;
        operation.write = pass == 0;
        operation.read = pass == 1;
        operation.addr = 8'(address);
        bist = operation;
        @(negedge clk);
        if (tok_in_ready) begin
          fail("token input ready in BIST mode");
        end
      end
    end
    bist = '0;
    repeat (8) @(negedge clk);
    if (int'(bist_fail) != expected) begin
      fail($sformatf("bist_fail %b, expected %b", bist_fail, 5'(expected)));
    end
    $display("cycle %0d: bist_fail %b", cycle, bist_fail);
  endtask

  // check the port flops during reset
  always @(negedge clk) begin
    if ((rst || port_rst) && (tok_in_ready || tok_out_valid)) begin
      fail("ready or valid high in reset");
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("data=%s", data)) begin
      data = "build/tokenarea/small";
    end
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = data;
    end
    if (!$value$plusargs("packets=%d", packets)) begin
      packets = 2;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stalls = test == "stall";
    resident = test == "resident";
    reloads = test == "reloads";
    if (test == "framing") begin
      framing_beat = 40;
    end
    $display("test %s: %0d packets of %s", test, packets, case_folder);

    $readmemh({case_folder, "/tok_in.hex"}, tok_in_mem, 0, TOKEN_BEATS * packets - 1);
    $readmemh({case_folder, "/tok_out.hex"}, tok_out_mem, 0, RESULT_BEATS * packets - 1);
    $readmemh({data, "/hist_in.hex"}, hist_in_mem);
    $readmemh({data, "/param_in.hex"}, param_in_mem);
    $readmemh({data, "/hist_out.hex"}, hist_out_mem);
    $readmemh({data, "/decay.hex"}, decay_mem);
    $readmemh({data, "/stepx.hex"}, stepx_mem);
    $readmemh({data, "/bc.hex"}, bc_mem);
    $readmemh({data, "/y.hex"}, y_mem);

    // check the fail bit of each collar
    if (test == "bist") begin
      run_bist();
      finish_test();
    end

    repeat (4) @(negedge clk);
    port_rst = 1'b0;
    @(negedge clk);
    rst = 1'b0;

    // reset the core in mid-traffic once, then run everything again
    if (test == "reset") begin
      fork
        run_workers();
      join_none
      while (beats_out < 10) begin
        @(negedge clk);
      end
      $display("cycle %0d: core reset with packet %0d in flight", cycle, headers_seen - 1);
      port_rst = 1'b1;
      @(negedge clk);
      rst = 1'b1;
      disable fork;
      clear_bench();
      repeat (20) @(negedge clk);
      port_rst = 1'b0;
      @(negedge clk);
      rst = 1'b0;
      $display("cycle %0d: reset released", cycle);
    end

    fork
      run_workers();
    join_none
    while (!(beats_out == packets * RESULT_BEATS && loads_finished && passes_done == packets)) begin
      @(negedge clk);
      if (cycle > 60000) begin
        fail($sformatf("timeout: %0d beats out, %0d passes done", beats_out, passes_done));
        break;
      end
    end
    repeat (20) @(negedge clk);

    if (test == "framing" && framing_seen != 1) begin
      fail($sformatf("framing errors seen: %0d", framing_seen));
    end
    if (reloads) begin
      $display("forced reloads: %0d of D, %0d of step", d_reloads, step_reloads);
      if (d_reloads < 20 || step_reloads < 20) begin
        fail("too few forced reloads");
      end
    end
    if (test != "framing" && framing_seen != 0) begin
      fail($sformatf("unexpected framing errors: %0d", framing_seen));
    end
    if (|bist_fail) begin
      fail("BIST fail bit set");
    end

    finish_test();
  end

endmodule
