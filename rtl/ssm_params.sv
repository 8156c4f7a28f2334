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
  input  logic                  a_valid,
  input  logic [1:0]            a_head,
  input  logic [31:0]           a_value,
  output logic                  param_read,
  output logic [7:0]            param_read_addr,
  input  logic                  param_grant,
  output logic                  param_landing,
  input  logic [127:0]          param_rdata,
  input  logic                  bc_written,
  input  logic                  bc_set,
  output logic                  pass_ready,
  input  logic                  pass_start,
  output logic [3:0][31:0]      decay,
  output logic                  run_set,
  output logic [1:0]            stream_ready,
  input  logic                  stream_done,
  input  logic                  stream_set,
  output logic [3:0][15:0]      step,
  output logic [3:0][31:0]      d,
  input  logic                  gate_done,
  input  logic                  gate_set,
  input  logic                  res_valid
);

  // parameter macro words of the two sets, next to the packet's own 242
  localparam logic [7:0] D_WORD = 8'd242;
  localparam logic [7:0] STEP_WORD = 8'd244;

  typedef enum logic [1:0] {
    READ_D = 2'd0,
    READ_STEP = 2'd1,
    READ_DECAY = 2'd2
  } read_kind_t;

  logic [1:0]            busy;
  logic [1:0]            started;
  logic [1:0]            streamed;
  logic [1:0]            bc_done;
  logic [1:0]            decay_done;
  logic                  start_set;
  logic [15:0]           ctx;
  logic [1:0]            header_count;
  logic [1:0]            start_count;
  logic [1:0]            header_count_next;
  logic [1:0]            start_count_next;
  logic                  decay_pending;
  logic                  decay_set;
  logic [1:0]            decay_head;
  logic                  exponential_done;
  logic [31:0]           exponential;
  logic                  d_ready;
  logic                  step_ready;
  logic                  d_wanted;
  logic                  step_wanted;
  read_kind_t            read_choice;
  read_kind_t            read_kind;
  logic [RAM_RD_LAT-1:0] read_pipe;

  // hold the context of the newest header
  // The sequencer copies next_ctx when next_valid rises. Header k arrives only after the
  // last beat of packet k-1, which waits for the gate to pass the end of pass k-2, so by
  // then header k-1 has risen and one register is enough.
  assign header_count_next = header_count + {1'b0, header_push};
  assign start_count_next = start_count + {1'b0, pass_start};

  always_ff @(posedge clk) begin
    if (header_push) begin
      ctx <= header_ctx;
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

  assign next_ctx = ctx;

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
  assign pass_ready = busy[start_set] && !started[start_set] && bc_done[start_set] && decay_done[start_set];

  // hold only the sets in use
  // The front end leaves each packet's step and D in the parameter macro, at STEP_WORD and
  // D_WORD plus the set. The gate's D is loaded after the gate has finished the other set
  // and the packet's decays are done, which is a round before its first row. The stream's
  // step is loaded after the stream has finished the other set, and the stream waits for it.
  assign d_wanted = !d_ready && busy[gate_set] && decay_done[gate_set];
  assign step_wanted = !step_ready && !stream_done && busy[stream_set] && !streamed[stream_set];
  assign stream_ready = busy & ~streamed & {2{step_ready && !stream_done}};

  // read the parameter macro one word at a time
  always_comb begin
    read_choice = READ_DECAY;
    if (d_wanted) begin
      read_choice = READ_D;
    end else if (step_wanted) begin
      read_choice = READ_STEP;
    end
  end

  assign param_read = read_pipe == '0 && (d_wanted || step_wanted || decay_pending);

  always_comb begin
    case (read_choice)
      READ_D: param_read_addr = D_WORD + {7'd0, gate_set};
      READ_STEP: param_read_addr = STEP_WORD + {7'd0, stream_set};
      default: param_read_addr = STEP_WORD + {7'd0, decay_set};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[RAM_RD_LAT-2:0], param_read && param_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (param_read && param_grant) begin
      read_kind <= read_choice;
    end
  end

  assign param_landing = read_pipe[RAM_RD_LAT-1];

  always_ff @(posedge clk) begin
    if (param_landing && read_kind == READ_D) begin
      d <= param_rdata;
    end
    if (param_landing && read_kind == READ_STEP) begin
      step <= param_rdata[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_ready <= 1'b0;
      step_ready <= 1'b0;
    end else begin
      if (gate_done) begin
        d_ready <= 1'b0;
      end else if (param_landing && read_kind == READ_D) begin
        d_ready <= 1'b1;
      end
      if (stream_done) begin
        step_ready <= 1'b0;
      end else if (param_landing && read_kind == READ_STEP) begin
        step_ready <= 1'b1;
      end
    end
  end

  // compute the decays one head at a time
  // Each head's A waits in its decay register, which the serial unit then overwrites with
  // exp(step * A). A head starts when its step word lands in the macro read register, the
  // only cycle in which the unit samples step.
  always_ff @(posedge clk) begin
    if (rst) begin
      decay_pending <= 1'b0;
      decay_head <= 2'd0;
    end else begin
      if ((a_valid && a_head == 2'd3) || (exponential_done && decay_head != 2'd3)) begin
        decay_pending <= 1'b1;
      end else if (param_read && param_grant && read_choice == READ_DECAY) begin
        decay_pending <= 1'b0;
      end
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
    .start(param_landing && read_kind == READ_DECAY),
    .step(param_rdata[16*decay_head +: 16]),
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

  // check the header count, the context register and the gate's D
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(a_valid && header_count - start_count != 2'd1));
      assert (!(header_push && header_count != start_count && !(header_count - start_count == 2'd1 && next_valid)));
      assert (!(res_valid && !d_ready));
    end
  end

endmodule
