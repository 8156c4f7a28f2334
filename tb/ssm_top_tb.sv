// Stitchbird-SSM top testbench

module ssm_top_tb;

  import ssm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h001;
  localparam logic [15:0] REG_CMD = 16'h002;
  localparam logic [15:0] REG_STATUS = 16'h003;
  localparam logic [15:0] REG_CTX_BASE = 16'h004;
  localparam logic [15:0] REG_CTX_STRIDE = 16'h005;
  localparam logic [15:0] REG_PASSES = 16'h006;
  localparam logic [15:0] REG_ERROR = 16'h007;
  localparam logic [15:0] REG_L2_STALE = 16'h008;
  localparam logic [15:0] REG_L2_OUTSTANDING = 16'h009;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h010;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h011;
  localparam logic [15:0] REG_RING_STATUS = 16'h020;

  // STATUS bits
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DIRTY = 32'h2;
  localparam logic [31:0] STATUS_L2_IDLE = 32'h4;
  localparam logic [31:0] STATUS_MBIST_MODE = 32'h8;

  // ring packet types
  localparam logic [3:0] RING_READ = 4'd0;
  localparam logic [3:0] RING_WRITE = 4'd1;
  localparam logic [3:0] RING_READ_RESPONSE = 4'd8;
  localparam logic [3:0] RING_WRITE_RESPONSE = 4'd9;
  localparam logic [3:0] RING_ERROR_RESPONSE = 4'd10;

  localparam int MAX_PACKETS = 16;
  localparam int PROGRESS_LIMIT = 30000;
  localparam int MIDPASS_HOLD = 2500;
  // paged passes are bound by the lanes or by 3,180 cycles of the write port
  localparam int PASS_LIMIT = (4096 / LANES > 3180 ? 4096 / LANES : 3180) + 512;
  // resident passes by the lanes alone
  localparam int RESIDENT_LIMIT = 4096 / LANES + 512;
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam real RESET_NS = 20.0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         mbist_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  // run settings
  string  test_name = "workload";
  string  case_name = "";
  int     seed = 1;
  real    period_ns = 1.06666;
  int     l2_latency = 30;
  int     l2_jitter = 0;
  int     stall_percent = 0;
  int     write_stall_percent = 0;
  int     fault_bit = 9;
  int     edge_kind = -1;
  logic [20:0] fault_mask = '0;
  longint timeout_cycles = 150000;

  // case data
  logic [127:0] token_in [0:MAX_PACKETS*TOKEN_BEATS-1];
  logic [127:0] token_out [0:MAX_PACKETS*RESULT_BEATS-1];
  logic [31:0]  meta [0:MAX_PACKETS+7];
  int           packets = 0;
  string        case_folder = "";

  // common state
  longint      cycle = 0;
  longint      last_progress = 0;
  logic [3:0]  l2_generation = 4'd0;
  logic [31:0] context_base = 32'h0;
  logic [31:0] context_stride = 32'h0002_0000;
  logic        l2_checking = 1'b0;
  logic        l2_holding = 1'b0;
  logic        ring_checking = 1'b0;
  logic [31:0] ctrl_now = 32'h1;
  int unsigned random_state = 32'h1;
  string       late_failure = "";
  longint      tok_reset_fell = 0;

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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .mbist_mode      (mbist_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ssm_l2_model u_l2 (
    .clk             (clk),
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
    .latency         (l2_latency),
    .jitter          (l2_jitter),
    .stall_percent   (stall_percent),
    .write_stall_percent (write_stall_percent),
    .seed            (seed),
    .generation      (l2_generation),
    .context_base    (context_base),
    .context_stride  (context_stride),
    .checking        (l2_checking),
    .holding         (l2_holding)
  );

  ssm_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .checking       (ring_checking)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  // messages
  task automatic fail(input string reason);
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, reason);
    $finish;

    // Hold the caller, since Verilator finishes the time step after $finish.
    #1;
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic stall_now();
    if (stall_percent <= 0) begin
      return 1'b0;
    end
    return (next_random() % 100) < stall_percent;
  endfunction

  // cycle count and watchdogs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > timeout_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", timeout_cycles));
    end
    if ((tok_in_valid && tok_in_ready) || (tok_out_valid && tok_out_ready) || (l2_rd_rsp_valid && l2_rd_rsp_ready)
        || (l2_wr_rsp_valid && l2_wr_rsp_ready) || ring_in_valid) begin
      last_progress <= cycle;
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", PROGRESS_LIMIT));
    end
  end

  // token input driver
  int   in_packet = 0;
  int   in_beat = 0;
  int   in_limit = 0;
  int   in_taken = 0;
  int   in_bad_last = -1;
  logic in_shown = 1'b0;
  logic in_abandon = 1'b0;
  int   in_restart_packet = 0;
  longint in_last_transfer = 0;
  longint in_first_taken = 0;

  initial begin
    tok_in_valid = 1'b0;
    tok_in_data = '0;
    tok_in_last = 1'b0;
  end

  always @(posedge clk) begin
    if (tok_in_valid && tok_in_ready) begin
      if (in_beat == 0) begin
        in_first_taken = cycle;
      end
      in_taken++;
      in_shown = 1'b0;
      in_last_transfer = cycle;
      if (in_beat == TOKEN_BEATS - 1) begin
        in_beat = 0;
        in_packet++;
      end else begin
        in_beat++;
      end
    end
  end

  always @(negedge clk) begin
    if (in_abandon) begin
      in_packet = in_restart_packet;
      in_beat = 0;
      in_shown = 1'b0;
      in_abandon = 1'b0;
    end
    if (!in_shown) begin
      if (in_packet < in_limit && !stall_now()) begin
        tok_in_valid <= 1'b1;
        tok_in_data <= token_in[in_packet * TOKEN_BEATS + in_beat];
        if (in_packet == in_bad_last) begin
          tok_in_last <= (in_beat == TOKEN_BEATS - 2);
        end else begin
          tok_in_last <= (in_beat == TOKEN_BEATS - 1);
        end
        in_shown = 1'b1;
      end else begin
        tok_in_valid <= 1'b0;
        tok_in_last <= 1'b0;
      end
    end
  end

  // token output checker
  int     out_packet = 0;
  int     out_beat = 0;
  int     out_limit = 0;
  int     out_taken = 0;
  logic   out_enable = 1'b0;
  logic   out_hold = 1'b0;
  logic   out_restart = 1'b0;
  int     out_restart_packet = 0;
  longint pass_done [0:MAX_PACKETS-1];
  longint out_beat_taken [0:RESULT_BEATS-1];
  longint reference_offset [0:RESULT_BEATS-1];

  initial begin
    tok_out_ready = 1'b0;
  end

  always @(posedge clk) begin
    logic [127:0] expected;
    logic         expected_last;
    int           wrong;
    if (tok_out_valid && tok_out_ready) begin
      if (out_packet >= out_limit) begin
        fail($sformatf("result beat %032x beyond the %0d passes expected", tok_out_data, out_limit));
      end
      expected = token_out[out_packet * RESULT_BEATS + out_beat];
      expected_last = (out_beat == RESULT_BEATS - 1);
      wrong = 0;
      for (int element = 0; element < 8; element++) begin
        if (tok_out_data[16 * element +: 16] != expected[16 * element +: 16]) begin
          wrong++;
          $display("tok_out mismatch: pass %0d beat %0d head %0d row %0d: expected %04x seen %04x", out_packet, out_beat,
                   (out_beat % 2) * 2 + element / 4, (out_beat / 2) * 4 + element % 4,
                   expected[16 * element +: 16], tok_out_data[16 * element +: 16]);
        end
      end
      if (wrong != 0) begin
        fail($sformatf("result pass %0d beat %0d: %0d of 8 elements differ", out_packet, out_beat, wrong));
      end
      if (tok_out_last != expected_last) begin
        fail($sformatf("result pass %0d beat %0d: tok_out_last %0d", out_packet, out_beat, tok_out_last));
      end
      out_taken++;
      out_beat_taken[out_beat] = cycle;
      if (out_beat == RESULT_BEATS - 1) begin
        pass_done[out_packet] = cycle;
        note($sformatf("pass %0d: 32 result beats match", out_packet));
        out_beat = 0;
        out_packet++;
      end else begin
        out_beat++;
      end
    end
  end

  always @(negedge clk) begin
    if (out_restart) begin
      out_packet = out_restart_packet;
      out_beat = 0;
      out_restart = 1'b0;
    end
    tok_out_ready <= out_enable && !out_hold && !stall_now();
  end

  // handshake rules at the engine's outputs
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  logic         tok_reset_seen = 1'b0;
  logic         tok_out_waiting = 1'b0;
  logic [128:0] tok_out_held;
  logic         rd_req_waiting = 1'b0;
  logic [39:0]  rd_req_held;
  logic         wr_req_waiting = 1'b0;
  logic [295:0] wr_req_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges >= 2) begin
        if (tok_in_ready || tok_out_valid || l2_rd_req_valid || l2_wr_req_valid || l2_rd_rsp_ready || l2_wr_rsp_ready) begin
          fail($sformatf("in core reset: tok_in_ready %0d tok_out_valid %0d l2 req valid %0d/%0d rsp ready %0d/%0d",
                         tok_in_ready, tok_out_valid, l2_rd_req_valid, l2_wr_req_valid, l2_rd_rsp_ready, l2_wr_rsp_ready));
        end
        if (!tok_reset) begin
          fail("tok_reset low in core reset");
        end
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges >= 4 && tok_reset) begin
        fail("tok_reset still high four cycles after rst_n rose");
      end
      if (core_high_edges >= 5) begin
        if (tok_out_waiting && (!tok_out_valid || {tok_out_last, tok_out_data} != tok_out_held)) begin
          fail("tok_out_valid or data changed before the transfer");
        end
        if (rd_req_waiting && (!l2_rd_req_valid || {l2_rd_req_addr, l2_rd_req_tag} != rd_req_held)) begin
          fail("l2_rd_req_valid or request changed before the transfer");
        end
        if (wr_req_waiting && (!l2_wr_req_valid || {l2_wr_req_addr, l2_wr_req_tag, l2_wr_req_data} != wr_req_held)) begin
          fail("l2_wr_req_valid or request changed before the transfer");
        end
      end
      core_high_edges++;
      core_low_edges = 0;
    end
    if (!tok_reset && tok_reset_seen) begin
      tok_reset_fell = cycle;
    end
    tok_reset_seen = tok_reset;
    tok_out_waiting = tok_out_valid && !tok_out_ready;
    tok_out_held = {tok_out_last, tok_out_data};
    rd_req_waiting = l2_rd_req_valid && !l2_rd_req_ready;
    rd_req_held = {l2_rd_req_addr, l2_rd_req_tag};
    wr_req_waiting = l2_wr_req_valid && !l2_wr_req_ready;
    wr_req_held = {l2_wr_req_addr, l2_wr_req_tag, l2_wr_req_data};
  end

  // L2 writes by context and region
  localparam int WATCHED_CONTEXTS = 32;
  int state_writes [0:WATCHED_CONTEXTS-1];
  int history_writes [0:WATCHED_CONTEXTS-1];

  task automatic clear_write_counts();
    for (int c = 0; c < WATCHED_CONTEXTS; c++) begin
      state_writes[c] = 0;
      history_writes[c] = 0;
    end
  endtask

  always @(posedge clk) begin
    logic [31:0] offset;
    int          context_number;
    if (l2_wr_req_valid && l2_wr_req_ready && context_stride != 0 && l2_wr_req_addr >= context_base) begin
      context_number = int'((l2_wr_req_addr - context_base) / context_stride);
      offset = (l2_wr_req_addr - context_base) % context_stride;
      if (context_number < WATCHED_CONTEXTS) begin
        if (offset < 32'h10000) begin
          state_writes[context_number]++;
        end else begin
          history_writes[context_number]++;
        end
      end
    end
  end

  // register access
  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    u_ring.read(address, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    u_ring.write(address, value);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register 0x%03x reads %08x, expected %08x under mask %08x", what, address, value, expected, mask));
    end
  endtask

  // poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int poll = 0; poll < 20000; poll++) begin
      reg_read(REG_STATUS, value);
      if ((value & mask) == expected) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays %08x", what, value));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // wait for results of a number of passes
  task automatic wait_results(input int count);
    while (out_packet < count) begin
      @(posedge clk);
    end
  endtask

  // wait until the driver has sent packets below a number
  task automatic wait_sent(input int count);
    while (in_packet < count) begin
      @(posedge clk);
    end
  endtask

  // case files
  function automatic logic [31:0] ctrl_for(input int packet);
    if (meta[8 + packet] == 32'hFFFF_FFFF) begin
      return meta[1];
    end
    return meta[8 + packet];
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    case_folder = folder;

    // clear what a short case leaves unset
    for (int i = 0; i < MAX_PACKETS * TOKEN_BEATS; i++) begin
      token_in[i] = '0;
    end
    for (int i = 0; i < MAX_PACKETS * RESULT_BEATS; i++) begin
      token_out[i] = '0;
    end
    for (int i = 0; i < MAX_PACKETS + 8; i++) begin
      meta[i] = 32'hFFFF_FFFF;
    end

    // read the case files
    $readmemh({folder, "/tok_in.hex"}, token_in);
    $readmemh({folder, "/tok_out.hex"}, token_out);
    $readmemh({folder, "/meta.hex"}, meta);
    u_l2.load(folder);

    // take the register settings
    packets = meta[0];
    if (packets < 1 || packets > MAX_PACKETS) begin
      fail($sformatf("case %s has %0d packets", name, packets));
    end
    context_base = meta[2];
    context_stride = meta[3];
    note($sformatf("case %s: %0d packets, CTRL %0x, CTX_BASE %08x, CTX_STRIDE %08x, flush %0d", name, packets, meta[1],
                   context_base, context_stride, meta[4]));
  endtask

  // clear the token arrays for runs without a case
  task automatic clear_case();
    for (int i = 0; i < MAX_PACKETS * TOKEN_BEATS; i++) begin
      token_in[i] = '0;
    end
    for (int i = 0; i < MAX_PACKETS + 8; i++) begin
      meta[i] = 32'hFFFF_FFFF;
    end
  endtask

  // both resets at power-up
  task automatic power_up(input logic with_mbist);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS / 2.0);
    mbist_mode = with_mbist;
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    l2_generation = 4'd0;
    l2_checking = 1'b1;
    ring_checking = 1'b1;
    out_enable = 1'b1;
    wait_ring_cycles(4);
    note($sformatf("resets released, mbist_mode %0d", with_mbist));
  endtask

  // both resets again, to leave or enter memory BIST
  task automatic change_mode(input logic with_mbist);
    @(posedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(3);
    in_abandon = 1'b1;
    in_restart_packet = 0;
    in_limit = 0;
    #(RESET_NS / 2.0 - 3.0 * period_ns);
    mbist_mode = with_mbist;
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    l2_generation = 4'd0;
    wait_ring_cycles(4);
    note($sformatf("both resets pulsed, mbist_mode %0d", with_mbist));
  endtask

  // registers that a case needs
  task automatic configure();
    if (context_base != 32'h0) begin
      reg_write(REG_CTX_BASE, context_base);
    end
    if (context_stride != 32'h0002_0000) begin
      reg_write(REG_CTX_STRIDE, context_stride);
    end
    ctrl_now = 32'h1;
  endtask

  // send packets in order, writing CTRL before a packet that needs another value
  task automatic send_packets(input int first, input int last);
    for (int packet = first; packet < last; packet++) begin
      // flush in mid-run where the case asks for it
      if (meta[6] != 32'd0 && meta[6] != 32'hFFFF_FFFF && packet == int'(meta[6])) begin
        wait_results(packet);
        reg_write(REG_CMD, 32'h1);
        note($sformatf("CMD.flush written after packet %0d", packet - 1));
        wait_status(STATUS_DIRTY | STATUS_BUSY, 32'h0, "flush in mid-run");
        note("flush finished");
      end
      if (ctrl_for(packet) != ctrl_now) begin
        wait_sent(packet);
        reg_write(REG_CTRL, ctrl_for(packet));
        note($sformatf("CTRL %0x before packet %0d", ctrl_for(packet), packet));
        ctrl_now = ctrl_for(packet);
      end
      @(posedge clk);
      in_limit = packet + 1;
    end
  endtask

  // flush if asked, wait for idle, check PASSES and the final L2 after a whole case
  task automatic finish_case(input int passes_expected);
    logic [31:0] value;
    int          mismatches;

    // write back resident state
    if (meta[4] == 32'd1) begin
      reg_write(REG_CMD, 32'h1);
      note("CMD.flush written");
      wait_status(STATUS_DIRTY | STATUS_BUSY, 32'h0, "flush");
      note("flush finished");
    end

    // wait for the last write response
    wait_status(STATUS_BUSY | STATUS_L2_IDLE, STATUS_L2_IDLE, "idle at the end");
    if (u_l2.reads_pending != 0 || u_l2.writes_pending != 0) begin
      fail($sformatf("STATUS.l2_idle with %0d reads and %0d writes pending", u_l2.reads_pending, u_l2.writes_pending));
    end

    // check the counters
    reg_expect(REG_PASSES, 32'hFFFF_FFFF, passes_expected, "passes completed");
    reg_expect(REG_L2_OUTSTANDING, 32'hFFFF_FFFF, 32'h0, "outstanding at the end");
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "errors at the end");
    if (passes_expected != packets) begin
      note($sformatf("final L2 not compared after %0d of %0d packets", passes_expected, packets));
      return;
    end

    // compare the context images and the number of writes
    mismatches = u_l2.check_final();
    if (mismatches != 0) begin
      fail($sformatf("final L2 contents: %0d beats differ", mismatches));
    end
    if (meta[7] != 32'd0 && meta[7] != 32'hFFFF_FFFF && u_l2.writes_taken != int'(meta[7])) begin
      fail($sformatf("%0d L2 writes in the run, %0d expected", u_l2.writes_taken, meta[7]));
    end
    note($sformatf("%0d L2 reads and %0d writes in the run", u_l2.reads_taken, u_l2.writes_taken));
  endtask

  // one case end to end
  task automatic run_case(input string name);
    load_case(name);
    power_up(1'b0);
    configure();
    out_limit = packets;
    send_packets(0, packets);
    wait_results(packets);
    finish_case(packets);
  endtask

  // sustained throughput
  task automatic workload_test();
    logic [31:0] id;
    int          first;
    longint      span;
    longint      interval;
    logic [31:0] ctrl;
    int          limit;
    string       mode;
    load_case(case_name == "" ? "workload" : case_name);
    power_up(1'b0);

    // read the lane count
    reg_read(REG_ID, id);
    if (id[31:16] != 16'h55D0 || id[15:0] != LANES) begin
      fail($sformatf("ID reads %08x", id));
    end

    // run every packet back to back
    configure();
    out_limit = packets;
    send_packets(0, packets);
    wait_results(packets);
    for (int pass = 1; pass < packets; pass++) begin
      note($sformatf("pass %0d finished %0d cycles after pass %0d", pass, pass_done[pass] - pass_done[pass - 1], pass - 1));
    end
    finish_case(packets);

    // average the later intervals, rounded up
    first = packets / 2;
    if (packets - 1 <= first) begin
      fail("too few passes to measure the interval");
    end
    span = pass_done[packets - 1] - pass_done[first];
    interval = (span + packets - 2 - first) / (packets - 1 - first);
    $display("FIGURE lanes %0d", id[15:0]);
    $display("FIGURE pass_cycles %0d", interval);

    // hold the interval to the limit of paged passes, or of resident ones if all measured passes are
    limit = RESIDENT_LIMIT;
    mode = "resident";
    for (int packet = first; packet < packets; packet++) begin
      ctrl = ctrl_for(packet);
      if (!ctrl[1]) begin
        limit = PASS_LIMIT;
        mode = "paged";
      end
    end
    if (interval > limit) begin
      fail($sformatf("%s pass interval %0d cycles, limit %0d", mode, interval, limit));
    end
    note($sformatf("%s pass interval %0d cycles within the limit of %0d", mode, interval, limit));
  endtask

  // results held back across a whole input packet and into the next pass
  task automatic outhold_test();
    load_case(case_name == "" ? "workload" : case_name);
    if (packets < 2) begin
      fail("outhold needs two packets");
    end
    power_up(1'b0);
    configure();
    out_limit = 2;

    // hold results until the input stalls
    @(posedge clk);
    out_hold = 1'b1;
    send_packets(0, 2);
    wait_sent(1);
    note("packet 0 taken with tok_out_ready low");
    while (in_packet < 2 && cycle - in_last_transfer < 500) begin
      @(posedge clk);
    end
    note($sformatf("holding: %0d beats of packet 1 taken, tok_out_valid %0d, no result beat taken", in_packet >= 2 ? TOKEN_BEATS : in_beat, tok_out_valid));
    if (out_taken != 0) begin
      fail("a result beat was taken while tok_out_ready was low");
    end

    // keep holding into the state update of pass 0
    // The hold outlasts the page-in of pass 1, which then waits on the reads of pass 0 with its
    // buffers and link credits used up, so the state words go in right behind the reads after the release.
    while (!tok_out_valid) begin
      if (cycle > timeout_cycles / 2) begin
        fail("no result beat offered while tok_out_ready was held low");
      end
      @(posedge clk);
    end
    note("first result beat offered, holding on through pass 0");
    wait_cycles(MIDPASS_HOLD);
    note($sformatf("held %0d cycles into pass 0: %0d L2 reads pending, tok_out_valid %0d", MIDPASS_HOLD, u_l2.reads_pending,
                   tok_out_valid));
    if (out_taken != 0) begin
      fail("a result beat was taken while tok_out_ready was low");
    end

    // release and check both passes
    @(posedge clk);
    out_hold = 1'b0;
    note("tok_out_ready released");
    wait_results(2);
    finish_case(2);
  endtask

  // core reset alone in mid-traffic
  task automatic core_reset_test();
    logic [31:0] value;
    logic [31:0] stale;
    logic [3:0]  answer;
    longint      asserted;
    longint      released;
    int          old_at_poll;
    load_case(case_name == "" ? "workload" : case_name);
    if (packets < 2 || context_base != 0 || context_stride != 32'h0002_0000 || ctrl_for(1) != 32'h1) begin
      fail("core_reset needs two paged packets with the reset values of CTRL, CTX_BASE and CTX_STRIDE");
    end
    power_up(1'b0);
    configure();
    out_limit = 2;
    send_packets(0, 2);

    // find a moment with both streams open and both L2 ports busy
    while (!(out_packet == 0 && out_beat >= 10 && u_l2.reads_pending != 0 && u_l2.writes_pending != 0)) begin
      if (out_packet >= 1) begin
        fail("pass 0 ended without a moment with reads and writes outstanding");
      end
      @(posedge clk);
    end
    note($sformatf("core reset: input packet %0d beat %0d, result beat %0d of pass 0, %0d reads and %0d writes outstanding",
                   in_packet, in_beat, out_beat, u_l2.reads_pending, u_l2.writes_pending));
    if (in_beat == 0) begin
      note("token input was between packets at the reset");
    end

    #0.2;
    asserted = cycle;
    fork
      begin
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        l2_generation = l2_generation + 4'd1;
        released = cycle;
        note("rst_n released");
      end
      begin
        // abandon both packets once tok_reset is seen
        wait_cycles(3);
        in_abandon = 1'b1;
        in_restart_packet = 1;
        in_limit = 0;
        out_restart = 1'b1;
        out_restart_packet = 1;

        // offer beat 0 again so that it is valid in the first cycle after release
        #(RESET_NS - 5.0 * period_ns);
        @(posedge clk);
        in_limit = 2;
      end
      begin
        #6.0;
        u_ring.access(RING_READ, REG_PASSES, 32'h0, 1'b1, answer, value);
        if (answer != RING_ERROR_RESPONSE) begin
          fail($sformatf("read during core reset answered with type %0d", answer));
        end
        note("ring access during the core reset answered with type 10");
      end
    join
    note($sformatf("rst_n was low for %0d cycles, %0d old responses pending now", released - asserted, u_l2.old_pending));

    // old responses drain before any new request
    reg_read(REG_STATUS, value);
    old_at_poll = u_l2.old_pending;
    if (old_at_poll != 0 && value[2]) begin
      fail($sformatf("STATUS.l2_idle high with %0d old responses still pending", old_at_poll));
    end
    note($sformatf("STATUS %08x with %0d old responses pending", value, old_at_poll));
    while (u_l2.old_pending != 0) begin
      @(posedge clk);
    end
    reg_read(REG_L2_STALE, stale);
    note($sformatf("old responses returned from cycle %0d to %0d: %0d reads, %0d writes, first%s", u_l2.first_stale, u_l2.last_stale,
                   u_l2.stale_reads, u_l2.stale_writes, u_l2.stale_start));
    note($sformatf("tok_reset fell at cycle %0d", tok_reset_fell));
    if (stale != u_l2.stale_responses || stale == 0) begin
      late_failure = $sformatf("L2_STALE %0d, %0d older responses were returned", stale, u_l2.stale_responses);
      note($sformatf("error: %s", late_failure));
    end else begin
      note($sformatf("L2_STALE %0d matches the old responses returned", stale));
    end

    wait_results(2);
    wait_status(STATUS_BUSY | STATUS_L2_IDLE, STATUS_L2_IDLE, "idle at the end");
    reg_expect(REG_PASSES, 32'hFFFF_FFFF, 32'd1, "passes since the core reset");
    reg_expect(REG_L2_OUTSTANDING, 32'hFFFF_FFFF, 32'h0, "outstanding at the end");
    note("final L2 not compared: the reset cut a paged pass");
    if (late_failure != "") begin
      fail(late_failure);
    end

    // Every flip-flop of the core has a synchronous reset, so the same packet after a core reset from idle and
    // from mid-pass must give its result beats in the same cycles. The two resets in mid-pass fall one cycle
    // apart, so they meet the lanes in different cycles of their four-cycle step.
    core_reset_pulse();
    timed_packet_zero(1'b1);
    for (int delay = 0; delay < 2; delay++) begin
      send_packet_zero();
      while (!(out_packet == 0 && out_beat >= 4)) begin
        @(posedge clk);
      end
      wait_cycles(delay);
      note($sformatf("core reset at result beat %0d of packet 0, %0d cycles later", out_beat, delay));
      core_reset_pulse();
      timed_packet_zero(1'b0);
    end
  endtask

  // pulse the core reset alone, restart both token streams at packet 0 and wait for old responses
  task automatic core_reset_pulse();
    #0.2;
    fork
      begin
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        l2_generation = l2_generation + 4'd1;
      end
      begin
        wait_cycles(3);
        in_abandon = 1'b1;
        in_restart_packet = 0;
        in_limit = 0;
        out_restart = 1'b1;
        out_restart_packet = 0;
      end
    join
    while (u_l2.old_pending != 0) begin
      @(posedge clk);
    end
    wait_cycles(100);
  endtask

  // send packet 0 again on the case's initial L2 image
  task automatic send_packet_zero();
    u_l2.load(case_folder);
    in_abandon = 1'b1;
    in_restart_packet = 0;
    out_restart = 1'b1;
    out_restart_packet = 0;
    out_limit = 1;
    @(posedge clk);
    in_limit = 1;
  endtask

  // time packet 0's result beats from its first input beat, as the reference or against it
  task automatic timed_packet_zero(input logic reference);
    longint offset;
    send_packet_zero();
    wait_results(1);
    for (int beat = 0; beat < RESULT_BEATS; beat++) begin
      offset = out_beat_taken[beat] - in_first_taken;
      if (reference) begin
        reference_offset[beat] = offset;
      end else if (offset != reference_offset[beat]) begin
        fail($sformatf("result beat %0d taken %0d cycles after the first input beat, %0d after a reset from idle", beat, offset,
                       reference_offset[beat]));
      end
    end
    if (reference) begin
      note($sformatf("packet 0 after a core reset from idle: last result beat %0d cycles after its first input beat",
                     out_beat_taken[RESULT_BEATS - 1] - in_first_taken));
    end else begin
      note("packet 0 after this core reset: every result beat in the same cycle as after a reset from idle");
    end
    wait_status(STATUS_BUSY | STATUS_L2_IDLE, STATUS_L2_IDLE, "idle after packet 0");
  endtask

  // start the case's packets from packet 0 on its initial L2 image
  task automatic restart_case();
    u_l2.load(case_folder);
    in_abandon = 1'b1;
    in_restart_packet = 0;
    out_restart = 1'b1;
    out_restart_packet = 0;
    out_limit = packets;
    @(posedge clk);
    in_limit = packets;
  endtask

  // drop both token streams at a core reset
  task automatic abandon_streams();
    in_abandon = 1'b1;
    in_restart_packet = 0;
    in_limit = 0;
    out_restart = 1'b1;
    out_restart_packet = 0;
  endtask

  // L2 transfer that completes alone on its port at the coming clk edge
  // A request and a response missed at the same edge would cancel in the count.
  function automatic logic transfer_coming(input int kind);
    logic read_request;
    logic read_response;
    logic write_request;
    logic write_response;
    read_request = l2_rd_req_valid && l2_rd_req_ready;
    read_response = l2_rd_rsp_valid && l2_rd_rsp_ready;
    write_request = l2_wr_req_valid && l2_wr_req_ready;
    write_response = l2_wr_rsp_valid && l2_wr_rsp_ready;
    case (kind)
      0: return read_response && !read_request;
      1: return write_response && !write_request;
      2: return read_request && !read_response;
      default: return write_request && !write_response;
    endcase
  endfunction

  // rst_n falling 300 ps before a clk edge at which an L2 transfer completes
  task automatic edge_reset(input int kind);
    string       what;
    logic [31:0] value;
    int          stale_before;
    longint      started;
    what = kind == 0 ? "read response" : kind == 1 ? "write response" : kind == 2 ? "read request" : "write request";
    restart_case();

    // find the transfer after the falling clk edge, when both sides have set up
    started = cycle;
    forever begin
      @(negedge clk);
      #0.1;
      if (transfer_coming(kind)) begin
        break;
      end
      if (cycle - started > 20000) begin
        fail($sformatf("no %s transfer found", what));
      end
    end
    #(period_ns / 2.0 - 0.4);
    stale_before = u_l2.stale_responses;

    // hold rst_n low 25 ns across the transfer edge
    rst_n = 1'b0;
    note($sformatf("rst_n fell 300 ps before an edge with a %s transfer, %0d reads and %0d writes outstanding", what,
                   u_l2.reads_pending, u_l2.writes_pending));
    fork
      begin
        #25.0;
        rst_n = 1'b1;
        l2_generation = l2_generation + 4'd1;
      end
      begin
        wait_cycles(3);
        abandon_streams();
      end
    join

    // let L2 answer every older request
    while (u_l2.reads_pending != 0 || u_l2.writes_pending != 0) begin
      @(posedge clk);
    end
    wait_cycles(100);
    note($sformatf("L2 answered every request, %0d of them from before the reset", u_l2.stale_responses - stale_before));

    // check that the engine counts the same transfers
    reg_read(REG_L2_OUTSTANDING, value);
    if (value != 32'h0) begin
      fail($sformatf("after a reset at a %s: L2_OUTSTANDING reads %08x with every request answered", what, value));
    end
    reg_read(REG_STATUS, value);
    if ((value & STATUS_L2_IDLE) == 0) begin
      fail($sformatf("after a reset at a %s: STATUS reads %08x with every request answered", what, value));
    end
    reg_expect(REG_L2_STALE, 32'hFFFF_FFFF, u_l2.stale_responses - stale_before, "responses from before the reset");
    note($sformatf("after a reset at a %s: L2_OUTSTANDING 0, STATUS %08x", what, value));
  endtask

  // core resets at the edge of an L2 transfer, each kind, then the whole case
  task automatic core_reset_edge_test();
    load_case(case_name == "" ? "small" : case_name);
    if (context_base != 0 || context_stride != 32'h0002_0000 || ctrl_for(0) != 32'h1) begin
      fail("core_reset_edge needs paged packets with the reset values of CTRL, CTX_BASE and CTX_STRIDE");
    end
    l2_latency = 2;
    l2_jitter = 18;
    note("L2 answers after 2 to 20 cycles");
    power_up(1'b0);
    for (int kind = 0; kind < 4; kind++) begin
      if (edge_kind < 0 || edge_kind == kind) begin
        edge_reset(kind);
      end
    end
    restart_case();
    wait_results(packets);
    finish_case(packets);
  endtask

  // responses held over 16 core resets, until the generation comes round again
  task automatic stale_resets_test();
    int     taken;
    longint started;
    longint held;
    load_case(case_name == "" ? "small" : case_name);
    if (context_base != 0 || context_stride != 32'h0002_0000 || ctrl_for(0) != 32'h1) begin
      fail("stale_resets needs paged packets with the reset values of CTRL, CTX_BASE and CTX_STRIDE");
    end
    power_up(1'b0);

    // take the first 64 reads and hold their responses
    l2_holding = 1'b1;
    restart_case();
    started = cycle;
    while (u_l2.reads_pending < 64) begin
      if (cycle - started > 20000) begin
        fail($sformatf("only %0d reads outstanding", u_l2.reads_pending));
      end
      @(posedge clk);
    end
    held = cycle;
    wait_cycles(100);
    taken = u_l2.reads_taken;
    note($sformatf("%0d reads outstanding, responses held", u_l2.reads_pending));

    // pulse rst_n 16 times, 20 cycles apart
    for (int pulse = 0; pulse < 16; pulse++) begin
      #0.2;
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      l2_generation = l2_generation + 4'd1;
      if (pulse == 0) begin
        abandon_streams();
      end
      wait_cycles(20);
    end
    note($sformatf("16 core resets, generation %0d again", l2_generation));
    reg_expect(REG_L2_OUTSTANDING, 32'hFFFF_FFFF, 32'h40, "reads held over 16 core resets");
    reg_expect(REG_STATUS, STATUS_L2_IDLE, 32'h0, "STATUS.l2_idle with reads held");

    // hold on until about 30,000 cycles after the first read, inside the progress watchdog
    wait_cycles(28000);
    note($sformatf("responses returned %0d cycles after the 64th read was taken", cycle - held));

    // return the responses in order
    l2_holding = 1'b0;
    while (u_l2.reads_pending != 0) begin
      @(posedge clk);
    end
    wait_cycles(100);
    if (u_l2.reads_taken != taken) begin
      fail($sformatf("%0d reads issued before every older one was answered", u_l2.reads_taken - taken));
    end
    reg_expect(REG_L2_STALE, 32'hFFFF_FFFF, 32'd64, "responses held over 16 core resets");
    reg_expect(REG_L2_OUTSTANDING, 32'hFFFF_FFFF, 32'h0, "outstanding after the held responses");
    reg_expect(REG_STATUS, STATUS_L2_IDLE, STATUS_L2_IDLE, "STATUS.l2_idle after the held responses");
    note("64 responses held over 16 core resets discarded and counted in L2_STALE");

    // run the case after them
    restart_case();
    wait_results(packets);
    finish_case(packets);
  endtask

  // ring reset alone in mid-packet
  task automatic ring_reset_pulse(input logic [31:0] flit, input logic send_flit);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(2);

    // The node may enter reset up to two ring edges late, so the flit is sent after that.
    if (send_flit) begin
      u_ring.send(1'b0, flit);
    end
    wait_ring_cycles(1);
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_test();
    logic [31:0] ctrl;
    logic [31:0] stride;
    logic [31:0] base;
    logic [31:0] response;
    logic [31:0] data;
    logic        got;
    load_case(case_name == "" ? "small" : case_name);
    power_up(1'b0);
    configure();
    out_limit = 1;
    send_packets(0, 1);
    wait_sent(1);
    note("packet 0 taken, pass running");
    reg_read(REG_CTRL, ctrl);
    reg_read(REG_CTX_STRIDE, stride);
    reg_read(REG_CTX_BASE, base);

    // header, ring reset, data flit inside the reset
    u_ring.send(1'b1, u_ring.header(RING_WRITE, 4'd0, 4'd0, REG_CTRL));
    u_ring.drain();
    ring_reset_pulse(32'h0, 1'b1);

    // queue an access so that it goes out with the release
    u_ring.send_packet(u_ring.header(RING_READ, 4'd0, 4'd5, REG_CTX_STRIDE), 32'h0);
    ring_reset_release();
    note("ring reset between a write header and its data flit, access in the first ring cycle after release");
    u_ring.receive(response, data, 40, got);
    if (got) begin
      if (!u_ring.response_matches(response, RING_READ_RESPONSE, REG_CTX_STRIDE, 4'd5) || data != stride) begin
        fail($sformatf("response %08x %08x to the first access after ring reset", response, data));
      end
      note("access in the first ring cycle after release answered");
    end else begin
      note("access in the first ring cycle after release dropped, node still in reset");
    end
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, ctrl, "CTRL after the cut write");
    reg_expect(REG_CTX_STRIDE, 32'hFFFF_FFFF, stride, "CTX_STRIDE after the cut write");
    reg_expect(REG_CTX_BASE, 32'hFFFF_FFFF, base, "CTX_BASE after the cut write");

    // orphan flits after release, the first shaped like a write header
    u_ring.send(1'b1, u_ring.header(RING_WRITE, 4'd0, 4'd0, REG_CTRL));
    u_ring.drain();
    ring_reset_pulse(32'h0, 1'b0);
    wait_ring_cycles(1);
    u_ring.send(1'b0, u_ring.header(RING_WRITE, 4'd0, 4'd0, REG_CTRL));
    u_ring.send(1'b0, 32'h0);
    ring_reset_release();
    u_ring.expect_silence(40, "orphan flits after ring reset");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, ctrl, "CTRL after orphan flits");
    note("orphan flits after the ring reset dropped");

    wait_results(1);
    finish_case(1);
  endtask

  // register map, ring node and framing
  task automatic regs_test();
    logic [31:0] value;
    logic [31:0] values [16];
    logic [15:0] unknown [6];
    logic [15:0] read_only [8];
    logic [31:0] flits [$];
    logic [31:0] response;
    logic [31:0] data;
    logic        got;
    int          through;
    int          responses;

    load_case(case_name == "" ? "small" : case_name);
    power_up(1'b0);

    // reset values
    note("reset values");
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h55D0_0000 + LANES, "ID");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL reset");
    reg_expect(REG_CMD, 32'hFFFF_FFFF, 32'h0, "CMD reset");
    reg_expect(REG_STATUS, 32'hFFFF_00FF, STATUS_L2_IDLE, "STATUS reset");
    reg_expect(REG_CTX_BASE, 32'hFFFF_FFFF, 32'h0, "CTX_BASE reset");
    reg_expect(REG_CTX_STRIDE, 32'hFFFF_FFFF, 32'h0002_0000, "CTX_STRIDE reset");
    reg_expect(REG_PASSES, 32'hFFFF_FFFF, 32'h0, "PASSES reset");
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR reset");
    reg_expect(REG_L2_STALE, 32'hFFFF_FFFF, 32'h0, "L2_STALE reset");
    reg_expect(REG_L2_OUTSTANDING, 32'hFFFF_FFFF, 32'h0, "L2_OUTSTANDING reset");
    reg_expect(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h0, "MBIST_CTRL reset");
    reg_expect(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, "MBIST_STATUS reset");
    reg_expect(REG_RING_STATUS, 32'hFFFF_FFFF, 32'h0, "RING_STATUS reset");

    // writable fields and reserved bits
    note("read and write");
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reserved bits");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL all ones");
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL resident");
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTX_BASE, 32'hFFFF_FFFF);
    reg_expect(REG_CTX_BASE, 32'hFFFF_FFFF, 32'hFFFF_FFE0, "CTX_BASE all ones");
    reg_write(REG_CTX_BASE, 32'h1234_5678);
    reg_expect(REG_CTX_BASE, 32'hFFFF_FFFF, 32'h1234_5660, "CTX_BASE pattern");
    reg_write(REG_CTX_STRIDE, 32'hFFFF_FFFF);
    reg_expect(REG_CTX_STRIDE, 32'hFFFF_FFFF, 32'hFFFF_FFE0, "CTX_STRIDE all ones");
    reg_write(REG_CTX_STRIDE, 32'h8765_4321);
    reg_expect(REG_CTX_STRIDE, 32'hFFFF_FFFF, 32'h8765_4320, "CTX_STRIDE pattern");
    reg_write(REG_CTX_BASE, 32'h0);
    reg_write(REG_CTX_STRIDE, 32'h0002_0000);
    reg_write(REG_CMD, 32'h2);
    reg_expect(REG_CMD, 32'hFFFF_FFFF, 32'h0, "CMD after clear_errors");

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_PASSES, REG_ERROR, REG_L2_STALE, REG_L2_OUTSTANDING, REG_MBIST_STATUS, REG_RING_STATUS};
    foreach (read_only[i]) begin
      reg_read(read_only[i], values[i]);
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_expect(read_only[i], read_only[i] == REG_STATUS ? 32'hFFFF_00FF : 32'hFFFF_FFFF, values[i], "read-only after a write");
    end

    // MBIST start outside mbist_mode
    reg_write(REG_MBIST_CTRL, 32'h1);
    wait_cycles(200);
    reg_expect(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h0, "MBIST_CTRL reads zero");
    reg_expect(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, "start ignored outside mbist_mode");

    // unknown addresses
    note("unknown addresses");
    unknown = '{16'h00A, 16'h00F, 16'h012, 16'h021, 16'h100, 16'hFFFF};
    foreach (unknown[i]) begin
      reg_write(unknown[i], 32'hFFFF_FFFF);
      reg_expect(unknown[i], 32'hFFFF_FFFF, 32'h0, "unknown address");
    end
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after unknown writes");
    reg_expect(REG_CTX_BASE, 32'hFFFF_FFFF, 32'h0, "CTX_BASE after unknown writes");

    // through traffic, with packets for no one dropped
    note("through traffic");
    for (int i = 0; i < 24; i++) begin
      logic [3:0] kind;
      logic [3:0] hops;
      kind = (i % 5 == 0) ? RING_READ : (i % 5 == 1) ? RING_WRITE : (i % 5 == 2) ? RING_READ_RESPONSE
           : (i % 5 == 3) ? RING_WRITE_RESPONSE : RING_ERROR_RESPONSE;
      hops = 4'(1 + i % 15);
      flits.push_back({kind, hops, 4'(i), 4'(15 - i % 16), 16'(i * 16'h0123)});
      flits.push_back(next_random());
    end
    for (int i = 0; i < flits.size(); i += 2) begin
      u_ring.send_packet(flits[i], flits[i + 1]);
      if (i % 8 == 2) begin
        u_ring.send_packet({RING_READ_RESPONSE, 4'd0, 4'd1, 4'd0, REG_ID}, 32'hDEAD_0001);
        u_ring.send_packet({RING_ERROR_RESPONSE, 4'd0, 4'd1, 4'd0, REG_CTRL}, 32'hDEAD_0002);
      end
    end
    for (int i = 0; i < flits.size(); i += 2) begin
      u_ring.receive(response, data, 200, got);
      if (!got) begin
        fail($sformatf("through packet %0d lost", i / 2));
      end
      if (response != {flits[i][31:28], flits[i][27:24] - 4'd1, flits[i][23:0]} || data != flits[i + 1]) begin
        fail($sformatf("through packet %0d came out as %08x %08x, sent %08x %08x", i / 2, response, data, flits[i], flits[i + 1]));
      end
    end
    u_ring.expect_silence(40, "responses with a hop count of zero");
    note("24 through packets passed with the hop count decremented, 4 stray responses dropped");

    // a response among through packets
    note("response inserted between through packets");
    flits.delete();
    for (int i = 0; i < 40; i++) begin
      flits.push_back({RING_WRITE, 4'd2, 4'd0, 4'd0, 16'(16'h0200 + i)});
      flits.push_back(32'h1000_0000 + i);
    end
    for (int i = 0; i < flits.size(); i += 2) begin
      u_ring.send_packet(flits[i], flits[i + 1]);
      if (i == 4) begin
        u_ring.send_packet({RING_READ, 4'd0, 4'd3, 4'd6, REG_ID}, 32'h0);
      end

      // The node keeps only two flits while it sends a response, so gaps let it drain.
      if (i == 30) begin
        repeat (4) u_ring.send_gap();
      end
      if (i == 50) begin
        u_ring.send_packet({RING_READ, 4'd0, 4'd3, 4'd7, REG_RING_STATUS}, 32'h0);
      end
    end
    through = 0;
    responses = 0;
    while (through < 40 || responses < 2) begin
      u_ring.receive(response, data, 200, got);
      if (!got) begin
        fail($sformatf("burst: %0d through packets and %0d responses received", through, responses));
      end
      if (response[31:28] == RING_READ_RESPONSE) begin
        if (responses == 0 && (!u_ring.response_matches(response, RING_READ_RESPONSE, REG_ID, 4'd6) || data != 32'h55D0_0000 + LANES)) begin
          fail($sformatf("burst: response %08x %08x to the ID read", response, data));
        end
        if (responses == 1 && (!u_ring.response_matches(response, RING_READ_RESPONSE, REG_RING_STATUS, 4'd7) || data != 32'h0)) begin
          fail($sformatf("burst: response %08x %08x to the RING_STATUS read", response, data));
        end
        note($sformatf("response inserted after %0d through packets", through));
        responses++;
      end else begin
        if (through >= 40 || response != {RING_WRITE, 4'd1, 4'd0, 4'd0, 16'(16'h0200 + through)} || data != 32'h1000_0000 + through) begin
          fail($sformatf("burst: through packet %0d came out as %08x %08x", through, response, data));
        end
        through++;
      end
    end
    u_ring.expect_silence(40, "after the burst");
    reg_expect(REG_RING_STATUS, 32'hFFFF_FFFF, 32'h0, "no overrun from a burst");

    // second access before the first is answered
    note("overrun");
    u_ring.send_packet({RING_READ, 4'd0, 4'd3, 4'd1, REG_CTX_STRIDE}, 32'h0);
    u_ring.send_packet({RING_WRITE, 4'd0, 4'd3, 4'd2, REG_CTX_BASE}, 32'h0000_8000);
    u_ring.receive(response, data, 200, got);
    if (!got || !u_ring.response_matches(response, RING_READ_RESPONSE, REG_CTX_STRIDE, 4'd1) || data != 32'h0002_0000) begin
      fail($sformatf("overrun: first access answered %0d %08x %08x", got, response, data));
    end
    u_ring.expect_silence(60, "the access dropped by overrun");
    reg_expect(REG_RING_STATUS, 32'hFFFF_FFFF, 32'h1, "overrun set");
    reg_expect(REG_RING_STATUS, 32'hFFFF_FFFF, 32'h0, "overrun cleared by the read");
    reg_expect(REG_CTX_BASE, 32'hFFFF_FFFF, 32'h0, "write dropped by overrun");

    // enable, framing error and a pass
    note("CTRL.enable and framing");
    reg_write(REG_CTRL, 32'h0);
    out_limit = 1;
    in_bad_last = 0;
    send_packets(0, 1);
    wait_cycles(200);
    if (in_taken != 0) begin
      fail("token beat taken with CTRL.enable low");
    end
    reg_write(REG_CTRL, 32'h1);
    ctrl_now = 32'h1;
    wait_sent(1);
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "busy during a pass");
    wait_results(1);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h1, "framing error");
    reg_write(REG_CMD, 32'h2);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "framing cleared");
    finish_case(1);
  endtask

  // one March C- run and its figure
  task automatic march(input logic [20:0] fails_expected, input logic print_figure);
    logic [31:0] value;
    longint      started;
    logic        running_seen;

    // start and poll until done
    started = cycle;
    reg_write(REG_MBIST_CTRL, 32'h1);
    running_seen = 1'b0;
    for (int poll = 0; ; poll++) begin
      if (poll > 2000) begin
        fail("MBIST_STATUS.done never set");
      end
      reg_read(REG_MBIST_STATUS, value);
      if (value[31] && poll == 0) begin
        fail($sformatf("MBIST_STATUS %08x: done not cleared by start", value));
      end
      if (value[31]) begin
        break;
      end
      if (value[30]) begin
        running_seen = 1'b1;
      end
      if (value[20:0] != 0 && poll == 0) begin
        fail($sformatf("MBIST_STATUS %08x: fail bits not cleared by start", value));
      end
    end
    note($sformatf("MBIST_STATUS %08x after %0d cycles", value, cycle - started));

    // check the final status
    if (!running_seen) begin
      fail("MBIST_STATUS.running never seen");
    end
    if (value[30] || value[29:21] != 0) begin
      fail($sformatf("MBIST_STATUS %08x at done", value));
    end
    if (value[20:0] != fails_expected) begin
      fail($sformatf("MBIST fail bits %06x, expected %06x", value[20:0], fails_expected));
    end

    // A single-port macro takes one operation a cycle, so a full March C- needs at least 10 x 256 cycles.
    if (cycle - started < MARCH_OPERATIONS) begin
      fail($sformatf("MBIST done %0d cycles after the start, fewer than the %0d operations of March C-", cycle - started,
                     MARCH_OPERATIONS));
    end

    // The figure runs from the start write to the poll that saw done, so it includes ring latency.
    if (print_figure) begin
      $display("FIGURE mbist_cycles %0d", cycle - started);
    end
  endtask

  task automatic mbist_test(input logic with_fault);
    logic [20:0] fails;
    fails = with_fault ? 21'(1) << fault_bit : 21'd0;
    if (with_fault && fault_mask != 0) begin
      fails = fault_mask;
    end
    clear_case();
    power_up(1'b1);
    reg_expect(REG_STATUS, STATUS_MBIST_MODE | STATUS_BUSY, STATUS_MBIST_MODE, "STATUS in mbist_mode");

    // offer a token beat that must not be taken
    in_limit = 1;
    march(fails, 1'b1);

    // Run again after a fault to see that start clears the fail bits.
    if (with_fault) begin
      march(fails, 1'b0);
    end
    if (in_taken != 0 || u_l2.reads_taken != 0 || u_l2.writes_taken != 0) begin
      fail($sformatf("in mbist_mode: %0d token beats, %0d reads and %0d writes taken", in_taken, u_l2.reads_taken, u_l2.writes_taken));
    end
    note("no token beat and no L2 request in mbist_mode");

    // leave mbist_mode under both resets
    change_mode(1'b0);
    reg_expect(REG_STATUS, STATUS_MBIST_MODE, 32'h0, "STATUS after mbist_mode");
    reg_expect(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, "MBIST_STATUS after reset");
  endtask

  // CMD.flush around the load of a resident context
  localparam int FLUSH_WAIT = 12000;
  localparam int STATE_IMAGE_BEATS = 4 * 512;
  localparam int HISTORY_IMAGE_BEATS = 72;

  // pulse both resets on the case's initial L2 image and clear the write counts
  task automatic flush_load_restart();
    u_l2.load(case_folder);
    change_mode(1'b0);
    clear_write_counts();
    reg_write(REG_CTRL, 32'h3);
    ctrl_now = 32'h3;
  endtask

  // offer one packet of the case alone
  task automatic flush_load_send(input int packet);
    in_abandon = 1'b1;
    in_restart_packet = packet;
    out_restart = 1'b1;
    out_restart_packet = packet;
    out_limit = packet + 1;
    @(posedge clk);
    in_limit = packet + 1;
  endtask

  // poll STATUS for a bounded number of cycles
  task automatic flush_load_wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    longint      started;
    started = cycle;
    reg_read(REG_STATUS, value);
    while ((value & mask) != expected) begin
      if (cycle - started > FLUSH_WAIT) begin
        fail($sformatf("%s: STATUS stays %08x for %0d cycles", what, value, FLUSH_WAIT));
      end
      reg_read(REG_STATUS, value);
    end
  endtask

  // hold the write counts of one context to the expected numbers
  task automatic flush_load_expect_writes(input int context_number, input int state_expected, input int history_expected,
                                          input string what);
    note($sformatf("%s: context %0d has %0d state and %0d history writes", what, context_number,
                   state_writes[context_number], history_writes[context_number]));
    if (state_writes[context_number] != state_expected || history_writes[context_number] != history_expected) begin
      fail($sformatf("%s: context %0d has %0d state and %0d history writes, expected %0d and %0d", what, context_number,
                     state_writes[context_number], history_writes[context_number], state_expected, history_expected));
    end
  endtask

  // compare the state and history of one context with the reference model's final image
  task automatic flush_load_check_image(input int context_number, input string what);
    int first;
    int mismatches;
    first = int'((context_base + context_number * context_stride) / 32);
    mismatches = u_l2.check_beats(first, STATE_IMAGE_BEATS) + u_l2.check_beats(first + 32'h10000 / 32, HISTORY_IMAGE_BEATS);
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d beats of context %0d differ from the reference model", what, mismatches, context_number));
    end
    note($sformatf("%s: state and history of context %0d match the reference model", what, context_number));
  endtask

  task automatic flush_load_test();
    int          delays_after_response [3];
    int          delays_after_beat [4];
    longint      first_taken;
    int          taken_before;
    load_case(case_name == "" ? "flush_load" : case_name);
    if (packets != 3 || meta[5] != 3) begin
      fail("flush_load needs resident packets for contexts 11, 12 and 31");
    end
    power_up(1'b0);
    configure();
    delays_after_response = '{0, 300, 1000};
    delays_after_beat = '{0, 1500, 3000, 6000};

    // context 12 loaded after a flush of context 11
    foreach (delays_after_response[i]) begin
      flush_load_restart();
      note($sformatf("context 11, CMD.flush, context 12 %0d cycles after the write response", delays_after_response[i]));
      flush_load_send(0);
      wait_results(1);
      reg_write(REG_CMD, 32'h1);
      wait_cycles(delays_after_response[i]);
      in_limit = 2;
      out_limit = 2;
      wait_results(2);
      flush_load_wait_status(STATUS_BUSY | STATUS_L2_IDLE, STATUS_L2_IDLE, "idle after context 12");
      wait_cycles(2000);
      reg_expect(REG_STATUS, 32'hFFFF_FF0F, 32'h0C06, "context 12 held and dirty");
      flush_load_expect_writes(11, STATE_IMAGE_BEATS, HISTORY_IMAGE_BEATS, "flush of 11 and pass of 12");
      flush_load_expect_writes(12, 0, 0, "flush of 11 and pass of 12");
      flush_load_check_image(11, "flush of 11");

      // flush context 12
      reg_write(REG_CMD, 32'h1);
      flush_load_wait_status(STATUS_BUSY | STATUS_DIRTY | STATUS_L2_IDLE, STATUS_L2_IDLE, "flush of 12");
      flush_load_expect_writes(12, STATE_IMAGE_BEATS, HISTORY_IMAGE_BEATS, "flush of 12");
      flush_load_expect_writes(11, STATE_IMAGE_BEATS, HISTORY_IMAGE_BEATS, "flush of 12");
      flush_load_check_image(12, "flush of 12");
      reg_expect(REG_PASSES, 32'hFFFF_FFFF, 32'd2, "passes of 11 and 12");
    end

    // CMD.flush during the load or the pass of context 31, the first after power-up
    foreach (delays_after_beat[i]) begin
      flush_load_restart();
      note($sformatf("context 31 first, CMD.flush %0d cycles after its first beat", delays_after_beat[i]));
      taken_before = in_taken;
      flush_load_send(2);
      while (in_taken == taken_before) begin
        @(posedge clk);
      end
      first_taken = cycle;
      wait_cycles(delays_after_beat[i]);
      reg_write(REG_CMD, 32'h1);
      note($sformatf("CMD.flush answered %0d cycles after the first beat, %0d result beats taken", cycle - first_taken, out_beat));
      wait_results(3);
      flush_load_wait_status(STATUS_BUSY | STATUS_DIRTY | STATUS_L2_IDLE, STATUS_L2_IDLE, "flush of 31");
      wait_cycles(2000);
      reg_expect(REG_STATUS, 32'h0000_0007, STATUS_L2_IDLE, "idle after the flush of 31");
      flush_load_expect_writes(31, STATE_IMAGE_BEATS, HISTORY_IMAGE_BEATS, "flush of 31");
      flush_load_check_image(31, "flush of 31");
      reg_expect(REG_PASSES, 32'hFFFF_FFFF, 32'd1, "pass of 31");
    end
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "errors at the end");
  endtask

  // CMD.flush during a resident pass, with resident packets of the same
  // context back to back behind it: the flush writes the image after that
  // pass, and the packets whose first beat is taken after the command run
  // after the flush
  task automatic flush_stream_test();
    logic [31:0] value;
    logic        dirty_fell;
    int          writes_before;
    int          taken_before;
    load_case(case_name == "" ? "flush_stream" : case_name);
    if (packets != 8 || meta[5] != 1 || meta[6] != 3) begin
      fail("flush_stream needs eight resident packets for one context, flushed after the third");
    end
    power_up(1'b0);
    configure();
    reg_write(REG_CTRL, 32'h3);
    ctrl_now = 32'h3;
    clear_write_counts();
    writes_before = u_l2.writes_taken;
    taken_before = in_taken;
    in_abandon = 1'b1;
    in_restart_packet = 0;
    out_restart = 1'b1;
    out_restart_packet = 0;
    out_limit = packets;

    // the third pass under way, its first beat taken and the second pass's results out
    @(posedge clk);
    in_limit = 3;
    wait_results(2);
    while (in_taken - taken_before <= 2 * TOKEN_BEATS) begin
      @(posedge clk);
    end
    wait_cycles(200);
    if (out_packet != 2) begin
      fail($sformatf("flush_stream: %0d passes finished before CMD.flush, expected 2", out_packet));
    end
    reg_write(REG_CMD, 32'h1);
    note($sformatf("CMD.flush written during pass 2, %0d beats of pass 2 out", out_beat));

    // the other five packets without a gap, offered after the write response
    @(posedge clk);
    in_limit = packets;

    // STATUS.dirty falls before the stream ends
    dirty_fell = 1'b0;
    while (!dirty_fell && out_packet < packets) begin
      reg_read(REG_STATUS, value);
      dirty_fell = ((value & STATUS_DIRTY) == 32'h0);
    end
    if (!dirty_fell) begin
      fail("flush_stream: STATUS.dirty stays high until the last pass has ended");
    end
    note($sformatf("STATUS.dirty low after %0d passes", out_packet));

    // the flush is written before the fourth pass ends, and only once
    wait_results(4);
    flush_load_expect_writes(5, STATE_IMAGE_BEATS, HISTORY_IMAGE_BEATS, "flush after pass 2, at the end of pass 3");
    wait_results(packets);
    flush_load_wait_status(STATUS_BUSY | STATUS_L2_IDLE, STATUS_L2_IDLE, "idle after the stream");
    flush_load_expect_writes(5, STATE_IMAGE_BEATS, HISTORY_IMAGE_BEATS, "flush after pass 2, at the end");
    if (u_l2.writes_taken - writes_before != int'(meta[7])) begin
      fail($sformatf("flush_stream: %0d L2 writes, expected %0d", u_l2.writes_taken - writes_before, meta[7]));
    end

    // L2 holds the image after the third pass; the engine holds the later state, dirty
    flush_load_check_image(5, "flush after pass 2");
    reg_expect(REG_STATUS, 32'hFFFF_FF0F, 32'h0506, "context 5 held and dirty after the stream");
    reg_expect(REG_PASSES, 32'hFFFF_FFFF, 32'd8, "passes of the stream");
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "errors at the end of the stream");
  endtask

  // run selection
  initial begin
    // read the run settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("edge_kind=%d", edge_kind));
    void'($value$plusargs("fault_mask=%h", fault_mask));
    random_state = 32'h2545_F491 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end

    // stall every handshake in the stalls run
    if (test_name == "flush_load" || test_name == "flush_stream") begin
      timeout_cycles = 400000;
    end
    if (test_name == "stalls") begin
      stall_percent = 30;
      l2_latency = 12;
      l2_jitter = 40;
    end
    void'($value$plusargs("l2_latency=%d", l2_latency));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("write_stall=%d", write_stall_percent));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    for (int i = 0; i < MAX_PACKETS; i++) begin
      pass_done[i] = 0;
    end
    note($sformatf("test %s, seed %0d, clk period %0.5f ns, L2 latency %0d, stalls %0d%%, write stalls %0d%%", test_name, seed,
                   period_ns, l2_latency, stall_percent, write_stall_percent));


    // run the test
    case (test_name)
      "workload": workload_test();
      "stalls": run_case(case_name == "" ? "repeat" : case_name);
      "numerics": run_case(case_name == "" ? "numerics" : case_name);
      "outhold": outhold_test();
      "core_reset": begin
        core_reset_test();
        core_reset_edge_test();
        stale_resets_test();
      end
      "core_reset_edge": core_reset_edge_test();
      "stale_resets": stale_resets_test();
      "ring_reset": ring_reset_test();
      "regs": regs_test();
      "mbist": mbist_test(1'b0);
      "mbist_fault": mbist_test(1'b1);
      "resident": begin
        run_case(case_name == "" ? "resident" : case_name);
        flush_load_test();
        flush_stream_test();
      end
      "mode_switch": run_case(case_name == "" ? "mode_switch" : case_name);
      "repeat": run_case(case_name == "" ? "repeat" : case_name);
      "flush_load": flush_load_test();
      "flush_stream": flush_stream_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
