// L2 slice model

module ssm_l2_model #(
  parameter int BEATS = 131072
) (
  input  logic         clk,

  // read port
  input  logic         l2_rd_req_valid,
  output logic         l2_rd_req_ready,
  input  logic [31:0]  l2_rd_req_addr,
  input  logic [7:0]   l2_rd_req_tag,
  output logic         l2_rd_rsp_valid,
  input  logic         l2_rd_rsp_ready,
  output logic [255:0] l2_rd_rsp_data,
  output logic [7:0]   l2_rd_rsp_tag,

  // write port
  input  logic         l2_wr_req_valid,
  output logic         l2_wr_req_ready,
  input  logic [31:0]  l2_wr_req_addr,
  input  logic [255:0] l2_wr_req_data,
  input  logic [7:0]   l2_wr_req_tag,
  output logic         l2_wr_rsp_valid,
  input  logic         l2_wr_rsp_ready,
  output logic [7:0]   l2_wr_rsp_tag,

  // settings from the test
  input  int           latency,
  input  int           jitter,
  input  int           stall_percent,
  input  int           write_stall_percent,
  input  int           seed,
  input  logic [3:0]   generation,
  input  logic [31:0]  context_base,
  input  logic [31:0]  context_stride,
  input  logic         checking,
  input  logic         holding
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [255:0] UNLISTED = {8{32'hA5C3_0F96}};
  localparam int MAX_OUTSTANDING = 64;

  // Sample the engine's handshake outputs through an input path of 400 ps,
  // inside the 530 ps that the L2 slice has outside the engine.
  wire #0.4 rd_req_valid_in = l2_rd_req_valid;
  wire #0.4 rd_rsp_ready_in = l2_rd_rsp_ready;
  wire #0.4 wr_req_valid_in = l2_wr_req_valid;
  wire #0.4 wr_rsp_ready_in = l2_wr_rsp_ready;

  typedef struct {
    int           index;
    logic [255:0] data;
    logic [7:0]   tag;
    longint       due;
  } entry_t;

  logic [255:0] memory [0:BEATS-1];
  logic [255:0] expected [0:BEATS-1];

  entry_t read_queue[$];
  entry_t write_queue[$];

  longint cycle = 0;
  longint last_read_due = 0;
  longint last_write_due = 0;
  int unsigned random_state = 32'h1;
  logic read_shown = 1'b0;
  logic write_shown = 1'b0;

  // counters read by the test
  int reads_taken = 0;
  int writes_taken = 0;
  int stale_responses = 0;
  int stale_reads = 0;
  int stale_writes = 0;
  longint first_stale = 0;
  longint last_stale = 0;
  string  stale_start = "";
  int reads_pending = 0;
  int writes_pending = 0;
  int old_pending = 0;

  initial begin
    l2_rd_req_ready = 1'b0;
    l2_rd_rsp_valid = 1'b0;
    l2_rd_rsp_data = '0;
    l2_rd_rsp_tag = '0;
    l2_wr_req_ready = 1'b0;
    l2_wr_rsp_valid = 1'b0;
    l2_wr_rsp_tag = '0;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL l2 model at %0t ns (cycle %0d): %s", $time, cycle, reason);
    $finish;

    // Hold the caller, since Verilator finishes the time step after $finish.
    #1;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic stall();
    if (stall_percent <= 0) begin
      return 1'b0;
    end
    return (next_random() % 100) < stall_percent;
  endfunction

  // stall the write port harder when asked
  function automatic logic write_stall();
    if (write_stall_percent <= stall_percent) begin
      return stall();
    end
    return (next_random() % 100) < write_stall_percent;
  endfunction

  function automatic longint response_due(input longint last_due);
    longint due;
    due = cycle + latency;
    if (jitter > 0) begin
      due += next_random() % (jitter + 1);
    end
    if (due < last_due) begin
      due = last_due;
    end
    return due;
  endfunction

  // fill memory from a case
  task automatic load(input string folder);
    for (int i = 0; i < BEATS; i++) begin
      memory[i] = '0;
      expected[i] = UNLISTED;
    end
    $readmemh({folder, "/l2_init.hex"}, memory);
    $readmemh({folder, "/l2_final.hex"}, expected);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  // compare memory with the expected final image
  function automatic int check_final();
    int checked;
    int mismatches;
    checked = 0;
    mismatches = 0;
    for (int i = 0; i < BEATS; i++) begin
      if (expected[i] != UNLISTED) begin
        checked++;
        if (memory[i] != expected[i]) begin
          mismatches++;
          if (mismatches <= 8) begin
            $display("l2 final mismatch at byte address 0x%08x: expected %064x seen %064x", i * 32, expected[i], memory[i]);
          end
        end
      end
    end
    $display("l2 final: %0d beats checked, %0d mismatches", checked, mismatches);
    if (checked == 0) begin
      return -1;
    end
    return mismatches;
  endfunction

  // compare a range of beats with the expected final image
  function automatic int check_beats(input int first, input int count);
    int mismatches;
    mismatches = 0;
    for (int i = first; i < first + count; i++) begin
      if (expected[i] != UNLISTED && memory[i] != expected[i]) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("l2 mismatch at byte address 0x%08x: expected %064x seen %064x", i * 32, expected[i], memory[i]);
        end
      end
    end
    return mismatches;
  endfunction

  // check one request against the context image layout
  task automatic request_index(input logic [31:0] address, input logic [7:0] tag, input logic write, input string port,
                              output int index);
    logic [31:0] offset;
    logic [3:0]  stream;
    if (address[4:0] != 5'd0) begin
      fail($sformatf("%s request address 0x%08x not 32-byte aligned", port, address));
    end
    if (address / 32 >= BEATS) begin
      fail($sformatf("%s request address 0x%08x beyond the modelled L2", port, address));
    end
    if (tag[7:4] != generation) begin
      fail($sformatf("%s request tag 0x%02x, generation %0d expected", port, tag, generation));
    end
    if (old_pending != 0) begin
      fail($sformatf("%s request 0x%08x issued while %0d responses of an older generation are pending", port, address, old_pending));
    end
    if (address < context_base || context_stride == 0) begin
      fail($sformatf("%s request address 0x%08x below CTX_BASE 0x%08x", port, address, context_base));
    end
    offset = (address - context_base) % context_stride;
    stream = tag[3:0];
    if (offset < 32'h10000) begin
      if (stream != 4'd0) begin
        fail($sformatf("%s request to state 0x%08x with stream %0d", port, address, stream));
      end
    end else if (offset >= 32'h10000 && offset < 32'h10000 + 72 * 32) begin
      if (stream != 4'd1) begin
        fail($sformatf("%s request to history 0x%08x with stream %0d", port, address, stream));
      end
    end else if (offset >= 32'h11000 && offset < 32'h11000 + 121 * 32) begin
      if (stream != 4'd2 || write) begin
        fail($sformatf("%s request to parameters 0x%08x with stream %0d", port, address, stream));
      end
    end else begin
      fail($sformatf("%s request address 0x%08x outside every context image", port, address));
    end
    index = address / 32;
  endtask

  // responses of an older generation
  function automatic void count_stale(input logic write);
    if (stale_responses == 0) begin
      first_stale = cycle;
    end
    last_stale = cycle;
    if (stale_responses < 4) begin
      stale_start = {stale_start, $sformatf(" %s@%0d", write ? "write" : "read", cycle)};
    end
    stale_responses++;
    if (write) begin
      stale_writes++;
    end else begin
      stale_reads++;
    end
  endfunction

  // take requests and retire responses
  always @(posedge clk) begin
    entry_t entry;
    cycle <= cycle + 1;

    if (rd_req_valid_in && l2_rd_req_ready) begin
      request_index(l2_rd_req_addr, l2_rd_req_tag, 1'b0, "read", entry.index);
      foreach (write_queue[i]) begin
        if (write_queue[i].index == entry.index) begin
          fail($sformatf("read of 0x%08x while a write to it is outstanding", l2_rd_req_addr));
        end
      end
      if (read_queue.size() >= MAX_OUTSTANDING) begin
        fail("more than 64 reads outstanding");
      end
      entry.data = memory[entry.index];
      entry.tag = l2_rd_req_tag;
      entry.due = response_due(last_read_due);
      last_read_due = entry.due;
      read_queue.push_back(entry);
      reads_taken++;
    end

    if (wr_req_valid_in && l2_wr_req_ready) begin
      request_index(l2_wr_req_addr, l2_wr_req_tag, 1'b1, "write", entry.index);
      if (write_queue.size() >= MAX_OUTSTANDING) begin
        fail("more than 64 writes outstanding");
      end
      entry.data = l2_wr_req_data;
      entry.tag = l2_wr_req_tag;
      entry.due = response_due(last_write_due);
      last_write_due = entry.due;
      write_queue.push_back(entry);
      writes_taken++;
    end

    // A write lands when its response is taken, so a read that overtakes it sees the old data.
    if (l2_rd_rsp_valid && rd_rsp_ready_in) begin
      if (read_queue[0].tag[7:4] != generation) begin
        count_stale(1'b0);
      end
      void'(read_queue.pop_front());
      read_shown = 1'b0;
    end
    if (l2_wr_rsp_valid && wr_rsp_ready_in) begin
      memory[write_queue[0].index] = write_queue[0].data;
      if (write_queue[0].tag[7:4] != generation) begin
        count_stale(1'b1);
      end
      void'(write_queue.pop_front());
      write_shown = 1'b0;
    end

    reads_pending = read_queue.size();
    writes_pending = write_queue.size();
    old_pending = 0;
    foreach (read_queue[i]) begin
      if (read_queue[i].tag[7:4] != generation) begin
        old_pending++;
      end
    end
    foreach (write_queue[i]) begin
      if (write_queue[i].tag[7:4] != generation) begin
        old_pending++;
      end
    end
  end

  // drive ready and responses between edges
  always @(negedge clk) begin
    l2_rd_req_ready <= checking && !stall();
    l2_wr_req_ready <= checking && !write_stall();

    if (!read_shown) begin
      if (read_queue.size() != 0 && read_queue[0].due <= cycle && !holding && !stall()) begin
        l2_rd_rsp_valid <= 1'b1;
        l2_rd_rsp_data <= read_queue[0].data;
        l2_rd_rsp_tag <= read_queue[0].tag;
        read_shown = 1'b1;
      end else begin
        l2_rd_rsp_valid <= 1'b0;
      end
    end

    if (!write_shown) begin
      if (write_queue.size() != 0 && write_queue[0].due <= cycle && !holding && !write_stall()) begin
        l2_wr_rsp_valid <= 1'b1;
        l2_wr_rsp_tag <= write_queue[0].tag;
        write_shown = 1'b1;
      end else begin
        l2_wr_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
