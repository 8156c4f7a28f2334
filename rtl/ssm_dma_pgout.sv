// Page-out link buffer

module ssm_dma_pgout #(
  parameter int BEATS = 3
) (
  input  logic         clk,
  input  logic         rst,
  // link from the partition
  input  logic         flit_valid,
  input  logic [63:0]  flit_data,
  output logic         credit,
  // assembled beats
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         take
);

  logic [255:0] slots [BEATS];
  logic [1:0]   write_slot;
  logic [1:0]   write_flit;
  logic [1:0]   read_slot;
  logic [2:0]   full_beats;
  logic [3:0]   owed;
  logic         beat_complete;

  assign beat_complete = flit_valid && (write_flit == 2'd3);
  assign beat_valid = (full_beats != 3'd0);
  assign beat_data = slots[read_slot];

  // store each flit in its quarter of the slot
  always_ff @(posedge clk) begin
    if (flit_valid) begin
      slots[write_slot][64*write_flit +: 64] <= flit_data;
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      write_flit <= 2'd0;
      read_slot <= 2'd0;
      full_beats <= 3'd0;
    end else begin
      if (flit_valid) begin
        write_flit <= write_flit + 2'd1;
      end
      if (beat_complete) begin
        write_slot <= (write_slot == 2'(BEATS - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (take) begin
        read_slot <= (read_slot == 2'(BEATS - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      if (beat_complete && !take) begin
        full_beats <= full_beats + 3'd1;
      end else if (!beat_complete && take) begin
        full_beats <= full_beats - 3'd1;
      end
    end
  end

  // return four credits per beat taken, one a cycle
  assign credit = (owed != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 4'd0;
    end else begin
      owed <= owed + (take ? 4'd4 : 4'd0) - (credit ? 4'd1 : 4'd0);
    end
  end

endmodule
