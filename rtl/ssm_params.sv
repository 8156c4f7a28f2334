// Pass register sets

module ssm_params
  import ssm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  header_push,
  input  logic [15:0]           header_ctx,
  output logic                  next_valid,
  output logic [15:0]           next_ctx,
  input  logic                  front_set,
  output logic [1:0]            set_free,
  input  logic                  alloc,
  input  logic [63:0]           alloc_step,
  input  logic                  d_write,
  input  logic [127:0]          d_value,
  input  logic                  a_valid,
  input  logic [1:0]            a_head,
  input  logic [31:0]           a_value,
  input  logic                  bc_written,
  input  logic                  bc_set,
  output logic                  pass_ready,
  input  logic                  pass_start,
  output logic [3:0][31:0]      decay,
  output logic                  run_set,
  output logic [1:0]            stream_ready,
  input  logic                  stream_done,
  input  logic                  stream_set,
  output logic [1:0][3:0][15:0] step,
  output logic [1:0][3:0][31:0] d,
  input  logic                  gate_done,
  input  logic                  gate_set
);

  logic [1:0]             busy;
  logic [1:0]             started;
  logic [1:0]             streamed;
  logic [1:0]             bc_done;
  logic [1:0]             decay_done;
  logic                   start_set;
  logic [1:0][15:0]       ctx_queue;
  logic [1:0]             header_count;
  logic [1:0]             start_count;
  logic [1:0]             header_count_next;
  logic [1:0]             start_count_next;
  logic                   decay_start;
  logic                   decay_set;
  logic [1:0]             decay_head;
  logic                   exponential_done;
  logic [31:0]            exponential;

  // queue header contexts
  // The queue holds two contexts because the next header is taken as soon as the previous
  // packet's beats are in, which can be before that packet's pass starts.
  assign header_count_next = header_count + {1'b0, header_push};
  assign start_count_next = start_count + {1'b0, pass_start};

  always_ff @(posedge clk) begin
    if (header_push) begin
      ctx_queue[header_count[0]] <= header_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_count <= 2'd0;
      start_count <= 2'd0;
      next_valid <= 1'b0;
    end else begin
      header_count <= header_count_next;
      start_count <= start_count_next;
      next_valid <= header_count_next != start_count_next && !pass_start;
    end
  end

  assign next_ctx = ctx_queue[start_count[0]];

  // track both sets
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
      started <= 2'b00;
      streamed <= 2'b00;
      bc_done <= 2'b00;
      decay_done <= 2'b00;
      start_set <= 1'b0;
      run_set <= 1'b1;
    end else begin
      if (alloc) begin
        busy[front_set] <= 1'b1;
        started[front_set] <= 1'b0;
        streamed[front_set] <= 1'b0;
        bc_done[front_set] <= 1'b0;
        decay_done[front_set] <= 1'b0;
      end
      if (gate_done) begin
        busy[gate_set] <= 1'b0;
      end
      if (stream_done) begin
        streamed[stream_set] <= 1'b1;
      end
      if (bc_written) begin
        bc_done[bc_set] <= 1'b1;
      end
      if (exponential_done && decay_head == 2'd3) begin
        decay_done[decay_set] <= 1'b1;
      end
      if (pass_start) begin
        started[start_set] <= 1'b1;
        run_set <= start_set;
        start_set <= !start_set;
      end
    end
  end

  assign set_free = ~busy;
  assign stream_ready = busy & ~streamed;
  assign pass_ready = busy[start_set] && !started[start_set] && bc_done[start_set] && decay_done[start_set];

  // hold step and D
  always_ff @(posedge clk) begin
    if (alloc) begin
      step[front_set] <= alloc_step;
    end
    if (d_write) begin
      d[front_set] <= d_value;
    end
  end

  // compute the decays one head at a time
  // Each head's A waits in its decay register, which the serial unit then overwrites with
  // exp(step * A). The decays are needed once a pass, so one narrow unit serves all four.
  always_ff @(posedge clk) begin
    if (rst) begin
      decay_start <= 1'b0;
      decay_head <= 2'd0;
    end else begin
      decay_start <= (a_valid && a_head == 2'd3) || (exponential_done && decay_head != 2'd3);
      if (a_valid && a_head == 2'd3) begin
        decay_head <= 2'd0;
      end else if (exponential_done) begin
        decay_head <= decay_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_head == 2'd3) begin
      decay_set <= front_set;
    end
  end

  ssm_fp_decay u_decay (
    .clk(clk),
    .rst(rst),
    .start(decay_start),
    .step(step[decay_set][decay_head]),
    .a(decay[decay_head]),
    .done(exponential_done),
    .result(exponential)
  );

  // hold one decay
  // The decay of packet k is computed after its load, which follows the start of pass k-1
  // because next_valid shows packet k only then. One register is enough, so decay shows
  // the started pass from before its start until the next packet's parameters arrive.
  always_ff @(posedge clk) begin
    if (a_valid) begin
      decay[a_head] <= a_value;
    end
    if (exponential_done) begin
      decay[decay_head] <= exponential;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(a_valid && header_count - start_count != 2'd1));
    end
  end

endmodule
