// Memory wrapper unit test

module sram_tb;

  import ssm_pkg::*;

  localparam int MACROS = 4;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wdata = '0;
  logic [3:0]   slices = 4'hF;
  logic         mbist_mode = 1'b0;
  bist_op_t     bist = '0;

  logic [127:0] rdata_256x128;
  logic [255:0] rdata_64x256;
  logic [31:0]  rdata_256x32;
  logic [63:0]  rdata_64x64;
  logic [3:0]   bist_fail;

  int           passed = 0;
  int           failed = 0;
  int           depth [MACROS] = '{256, 64, 256, 64};
  int           width [MACROS] = '{128, 256, 32, 64};
  string        names [MACROS] = '{"u_sram_256x128", "u_sram_64x256", "u_sram_256x32", "u_sram_64x64"};
  logic [255:0] model [MACROS][256];
  logic [255:0] last_read [MACROS];
  logic [3:0]   faulty;

  always #0.533 clk = ~clk;

  ssm_sram_256x128 u_sram_256x128 (
    .clk(clk),
    .rst(rst),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[127:0]),
    .rdata(rdata_256x128),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  ssm_sram_64x256 u_sram_64x256 (
    .clk(clk),
    .rst(rst),
    .ce(ce),
    .we(we),
    .addr(addr[5:0]),
    .wdata(wdata),
    .rdata(rdata_64x256),
    .held_wdata(),
    .shared_wdata(256'd0),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  ssm_sram_256x32 u_sram_256x32 (
    .clk(clk),
    .rst(rst),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[31:0]),
    .rdata(rdata_256x32),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[2])
  );

  ssm_sram_64x64 u_sram_64x64 (
    .clk(clk),
    .rst(rst),
    .wr_en(ce && we),
    .wr_addr(addr[5:0]),
    .wr_slices(slices),
    .wr_data(wdata[63:0]),
    .rd_en(ce && !we),
    .rd_addr(addr[5:0]),
    .rdata(rdata_64x64),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[3])
  );

  function automatic logic [255:0] rdata_of(int m);
    case (m)
      0: return {128'd0, rdata_256x128};
      1: return rdata_64x256;
      2: return {224'd0, rdata_256x32};
      default: return {192'd0, rdata_64x64};
    endcase
  endfunction

  function automatic logic [255:0] mask_of(int m);
    return (width[m] == 256) ? {256{1'b1}} : ((256'd1 << width[m]) - 256'd1);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endtask

  // a request is driven at the falling edge and sampled at the next rising edge
  typedef struct {
    bit         read;
    int         address;
    logic [255:0] expected [MACROS];
  } request_t;

  request_t history [RAM_RD_LAT + 1];
  int       latency_errors;
  int       hold_errors;
  int       reads_checked;

  task automatic functional_cycle(input bit do_access, input bit do_write, input int address, input logic [255:0] data);
    request_t issued;

    // shift the request history
    for (int k = RAM_RD_LAT; k > 0; k--) begin
      history[k] = history[k-1];
    end

    // check what the request of RAM_RD_LAT cycles ago returned
    for (int m = 0; m < MACROS; m++) begin
      logic [255:0] seen;
      seen = rdata_of(m) & mask_of(m);
      if (history[RAM_RD_LAT].read) begin
        if (seen !== history[RAM_RD_LAT].expected[m]) begin
          latency_errors++;
          if (latency_errors < 5) begin
            $display("  %s read at %0d: got %h expected %h", names[m], history[RAM_RD_LAT].address, seen, history[RAM_RD_LAT].expected[m]);
          end
        end
        last_read[m] = seen;
        reads_checked++;
      end else if (seen !== last_read[m]) begin
        hold_errors++;
      end
    end

    // drive the new request
    issued.read = do_access && !do_write;
    issued.address = address;
    for (int m = 0; m < MACROS; m++) begin
      int index;
      index = address % depth[m];
      issued.expected[m] = model[m][index];
      if (faulty[m] && index == 17) begin
        issued.expected[m][5] = 1'b1;
      end
      if (do_access && do_write && m == 3) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (slices[slice]) begin
            model[m][index][16*slice +: 16] = data[16*slice +: 16];
          end
        end
      end else if (do_access && do_write) begin
        model[m][index] = data & mask_of(m);
      end
    end
    history[0] = issued;
    ce = do_access;
    we = do_write;
    addr = address[7:0];
    wdata = data;
    @(negedge clk);
  endtask

  task automatic bist_cycle(input bit active, input bit write, input bit read, input bit data, input bit clear, input int address);
    bist.active = active;
    bist.write = write;
    bist.read = read;
    bist.data = data;
    bist.clear = clear;
    bist.last = 1'b0;
    bist.addr = address[7:0];
    @(negedge clk);
  endtask

  initial begin
    string fault_text;

    // find the armed macro
    faulty = '0;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      for (int m = 0; m < MACROS; m++) begin
        faulty[m] = (fault_text == names[m]);
      end
    end
    $display("sram_tb: fault mask %b", faulty);

    // reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    check(bist_fail === 4'b0000, "bist_fail low after reset");

    // fill every address
    $display("sram_tb: fill");
    for (int m = 0; m < MACROS; m++) begin
      last_read[m] = 'x;
    end
    for (int a = 0; a < 256; a++) begin
      functional_cycle(1'b1, 1'b1, a, random_word());
    end

    // read back in order, back to back
    $display("sram_tb: sequential reads");
    latency_errors = 0;
    hold_errors = 0;
    reads_checked = 0;
    for (int a = 0; a < 256; a++) begin
      functional_cycle(1'b1, 1'b0, a, '0);
    end
    repeat (RAM_RD_LAT + 1) functional_cycle(1'b0, 1'b0, 0, '0);
    check(latency_errors == 0, "sequential reads return the word RAM_RD_LAT cycles later");
    $display("sram_tb:   %0d words compared, %0d latency errors", reads_checked, latency_errors);

    // mix reads, writes, slice writes and idle cycles
    $display("sram_tb: random traffic");
    latency_errors = 0;
    hold_errors = 0;
    reads_checked = 0;
    for (int n = 0; n < 4000; n++) begin
      int choice;
      choice = $urandom_range(0, 9);
      slices = 4'($urandom_range(0, 15));
      functional_cycle(choice < 8, choice < 4, $urandom_range(0, 255), random_word());
    end
    slices = 4'hF;
    repeat (RAM_RD_LAT + 1) functional_cycle(1'b0, 1'b0, 0, '0);
    check(latency_errors == 0, "random traffic reads match the model");
    check(hold_errors == 0, "read register holds between reads");
    $display("sram_tb:   %0d words compared, %0d latency errors, %0d hold errors", reads_checked, latency_errors, hold_errors);

    // BIST write zeros, then ones above the small macros, then read zeros
    $display("sram_tb: collar compare");
    mbist_mode = 1'b1;
    ce = 1'b0;
    for (int a = 0; a < 256; a++) begin
      bist_cycle(1'b1, 1'b1, 1'b0, 1'b0, a == 0, a);
    end
    for (int a = 64; a < 256; a++) begin
      bist_cycle(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, a);
    end
    for (int a = 0; a < 64; a++) begin
      bist_cycle(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, a);
    end
    repeat (6) bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    check(bist_fail === faulty, $sformatf("fail bits %b after reading zeros, expected %b", bist_fail, faulty));

    // check that fail is sticky and that reading ones matches
    for (int a = 64; a < 256; a++) begin
      bist_cycle(1'b1, 1'b0, 1'b1, 1'b1, 1'b0, a);
    end
    repeat (6) bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    check(bist_fail === faulty, $sformatf("fail bits %b sticky after reading ones, expected %b", bist_fail, faulty));

    // clear without a fault in the reads
    bist_cycle(1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 3);
    repeat (6) bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    check(bist_fail === 4'b0000, "clear drops every fail bit");

    // a wrong expectation must fail in every collar
    bist_cycle(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 3);
    repeat (6) bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    check(bist_fail === 4'b1111, $sformatf("reading ones as zeros fails every collar (%b)", bist_fail));

    // functional reads see the BIST contents
    mbist_mode = 1'b0;
    bist = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < 256; a++) begin
        model[m][a] = (a % depth[m] == 3) ? mask_of(m) : '0;
      end
      for (int a = 64; a < 256; a++) begin
        model[m][a] = mask_of(m);
      end
    end
    latency_errors = 0;
    reads_checked = 0;
    for (int a = 0; a < 256; a++) begin
      functional_cycle(1'b1, 1'b0, a, '0);
    end
    repeat (RAM_RD_LAT + 1) functional_cycle(1'b0, 1'b0, 0, '0);
    check(latency_errors == 0, "functional reads after BIST, small macros untouched above 63");

    // reset clears the fail bits
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    check(bist_fail === 4'b0000, "reset clears the fail bits");

    $display("sram_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #200000;
    $display("sram_tb: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
