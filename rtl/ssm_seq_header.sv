// Packet header settings

module ssm_seq_header
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_taken,
  input  logic        ctrl_resident,
  input  logic [31:0] ctx_base,
  input  logic [31:0] ctx_stride,
  input  logic        pop,
  output logic        head_resident,
  output logic [31:0] head_base,
  output logic [31:0] head_stride,
  output logic        waiting,
  output logic        first_beat
);

  logic [6:0]  beat;
  logic        push;
  logic        entry_resident [2];
  logic [26:0] entry_base [2];
  logic [26:0] entry_stride [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;

  // count beats as the front end does, so beat 0 is found without its help
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 7'd0;
    end else if (beat_taken) begin
      beat <= (beat == 7'(TOKEN_BEATS - 1)) ? 7'd0 : beat + 7'd1;
    end
  end

  assign push = beat_taken && (beat == 7'd0);
  assign first_beat = push;

  // keep the settings in force at beat 0 until the header is shown
  always_ff @(posedge clk) begin
    if (push) begin
      entry_resident[write_slot] <= ctrl_resident;
      entry_base[write_slot] <= ctx_base[31:5];
      entry_stride[write_slot] <= ctx_stride[31:5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      count <= count + (push ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
    end
  end

  assign waiting = (count != 2'd0);
  assign head_resident = entry_resident[read_slot];
  assign head_base = {entry_base[read_slot], 5'd0};
  assign head_stride = {entry_stride[read_slot], 5'd0};

  // the front end shows at most two headers, each after its beat 0
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 2'd2));
      assert (!(pop && !push && count == 2'd0));
    end
  end

endmodule
