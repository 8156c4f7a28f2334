// March C- controller unit test

module mbist_tb;

  import ssm_pkg::*;

  localparam int MACROS = 4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  bist_op_t    op;
  bist_op_t    bist;
  bist_op_t    forced = '0;
  bit          force_op = 1'b0;
  logic        done;
  logic        running;
  logic [3:0]  bist_fail;
  logic [127:0] rdata_256x128;
  logic [255:0] rdata_64x256;
  logic [31:0]  rdata_256x32;
  logic [63:0]  rdata_64x64;

  int          passed = 0;
  int          failed = 0;
  string       names [MACROS] = '{"u_sram_256x128", "u_sram_64x256", "u_sram_256x32", "u_sram_64x64"};
  logic [3:0]  faulty;

  always #0.533 clk = ~clk;

  ssm_mbist_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .start(start),
    .bist(op),
    .done(done),
    .running(running)
  );

  // stand in for the broadcast pipeline, two flops deep
  bist_op_t pipe0;

  always_ff @(posedge clk) begin
    pipe0 <= force_op ? forced : op;
    bist <= pipe0;
  end

  ssm_sram_256x128 u_sram_256x128 (
    .clk(clk),
    .rst(rst),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata(128'd0),
    .rdata(rdata_256x128),
    .mbist_mode(1'b1),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  ssm_sram_64x256 u_sram_64x256 (
    .clk(clk),
    .rst(rst),
    .ce(1'b0),
    .we(1'b0),
    .addr(6'd0),
    .wdata(256'd0),
    .rdata(rdata_64x256),
    .held_wdata(),
    .shared_wdata(256'd0),
    .mbist_mode(1'b1),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  ssm_sram_256x32 u_sram_256x32 (
    .clk(clk),
    .rst(rst),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata(32'd0),
    .rdata(rdata_256x32),
    .mbist_mode(1'b1),
    .bist(bist),
    .bist_fail(bist_fail[2])
  );

  ssm_sram_64x64 u_sram_64x64 (
    .clk(clk),
    .rst(rst),
    .wr_en(1'b0),
    .wr_addr(6'd0),
    .wr_slices(4'd0),
    .wr_data(64'd0),
    .rd_en(1'b0),
    .rd_addr(6'd0),
    .rdata(rdata_64x64),
    .mbist_mode(1'b1),
    .bist(bist),
    .bist_fail(bist_fail[3])
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endtask

  // build the expected March C- operations
  bist_op_t expected [$];

  task automatic expect_op(input bit write, input bit data, input int address);
    bist_op_t entry;
    entry = '0;
    entry.active = 1'b1;
    entry.write = write;
    entry.read = !write;
    entry.data = data;
    entry.addr = address[7:0];
    expected.push_back(entry);
  endtask

  task automatic build_march();
    expected.delete();
    for (int a = 0; a < 256; a++) begin
      expect_op(1'b1, 1'b0, a);
    end
    for (int a = 0; a < 256; a++) begin
      expect_op(1'b0, 1'b0, a);
      expect_op(1'b1, 1'b1, a);
    end
    for (int a = 0; a < 256; a++) begin
      expect_op(1'b0, 1'b1, a);
      expect_op(1'b1, 1'b0, a);
    end
    for (int a = 255; a >= 0; a--) begin
      expect_op(1'b0, 1'b0, a);
      expect_op(1'b1, 1'b1, a);
    end
    for (int a = 255; a >= 0; a--) begin
      expect_op(1'b0, 1'b1, a);
      expect_op(1'b1, 1'b0, a);
    end
    for (int a = 0; a < 256; a++) begin
      expect_op(1'b0, 1'b0, a);
    end
    expected[0].clear = 1'b1;
    expected[expected.size() - 1].last = 1'b1;
  endtask

  int run_cycles;

  // run one march and compare every operation
  task automatic run_march(input string what);
    int cycles;
    int index;
    int order_errors;
    int extra;
    build_march();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    index = 0;
    order_errors = 0;
    extra = 0;
    check(running && !done, $sformatf("%s: running after start", what));
    while (!done && cycles < 4000) begin
      if (op.active) begin
        if (index >= expected.size()) begin
          extra++;
        end else if (op != expected[index]) begin
          order_errors++;
          if (order_errors < 5) begin
            $display("  op %0d is %h, expected %h", index, op, expected[index]);
          end
        end
        index++;
      end else if (op != '0) begin
        order_errors++;
      end
      @(negedge clk);
      cycles++;
    end
    check(done && !running, $sformatf("%s: done within 4000 cycles", what));
    check(index == expected.size() && extra == 0 && order_errors == 0,
          $sformatf("%s: %0d operations, %0d out of order, March C- has %0d", what, index, order_errors, expected.size()));
    check(bist_fail === faulty, $sformatf("%s: fail bits %b, expected %b", what, bist_fail, faulty));
    $display("mbist_tb:   %s: %0d cycles from start to done, fail bits %b", what, cycles, bist_fail);
    run_cycles = cycles;
  endtask

  initial begin
    string fault_text;

    faulty = '0;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      for (int m = 0; m < MACROS; m++) begin
        faulty[m] = (fault_text == names[m]);
      end
    end
    $display("mbist_tb: fault mask %b", faulty);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(!done && !running && op == '0, "idle after reset");

    $display("mbist_tb: first run");
    run_march("first run");

    $display("mbist_tb: start ignored while running");
    begin
      int cycles;
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      repeat (100) begin
        @(negedge clk);
        cycles++;
      end
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles++;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      check(cycles == run_cycles, $sformatf("a start while running is ignored (%0d cycles, one run takes %0d)", cycles, run_cycles));
      check(bist_fail === faulty, "fail bits after a run with an ignored start");
    end

    $display("mbist_tb: a new run clears old fails");
    // read ones where zeros are stored, so every collar fails before the run
    force_op = 1'b1;
    forced = '0;
    forced.active = 1'b1;
    forced.read = 1'b1;
    forced.data = 1'b1;
    forced.addr = 8'd3;
    @(negedge clk);
    forced = '0;
    repeat (8) @(negedge clk);
    force_op = 1'b0;
    check(bist_fail === 4'b1111, $sformatf("forced fails before the run (%b)", bist_fail));
    run_march("second run");

    $display("mbist_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #100000;
    $display("mbist_tb: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
