// Page-out link buffer

module ssm_dma_pgout #(
  parameter int FLITS = 8
) (
  input  logic         clk,
  input  logic         rst,
  // link from the partition
  input  logic         flit_valid,
  input  logic [63:0]  flit_data,
  output logic         credit,
  // assembled beats, taken when picked and popped when copied
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         take,
  input  logic         pop,
  input  logic         release_slots
);

  localparam int POINTER_BITS = $clog2(FLITS);
  localparam int COUNT_BITS = $clog2(FLITS + 1);

  logic [63:0]             slots [FLITS];
  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] read_slot;
  logic [COUNT_BITS-1:0]   held;
  logic [COUNT_BITS-1:0]   owed;

  // step a ring pointer
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] slot, input int step);
    int sum;
    sum = int'(slot) + step;
    if (sum >= FLITS) begin
      sum = sum - FLITS;
    end
    return POINTER_BITS'(sum);
  endfunction

  // store each flit in the next slot
  always_ff @(posedge clk) begin
    if (flit_valid) begin
      slots[write_slot] <= flit_data;
    end
  end

  // offer the four oldest flits as one beat
  // A taken beat stays in its slots until it is popped, so beat_valid counts
  // only the flits not yet taken while beat_data shows the oldest beat not popped.
  assign beat_valid = (held >= COUNT_BITS'(4));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_data[64*k +: 64] = slots[advance(read_slot, k)];
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      held <= '0;
    end else begin
      if (flit_valid) begin
        write_slot <= advance(write_slot, 1);
      end
      if (pop) begin
        read_slot <= advance(read_slot, 4);
      end
      held <= held + COUNT_BITS'(flit_valid) - (take ? COUNT_BITS'(4) : COUNT_BITS'(0));
    end
  end

  // return four credits per beat released, one a cycle
  assign credit = (owed != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      owed <= owed + (release_slots ? COUNT_BITS'(4) : COUNT_BITS'(0)) - COUNT_BITS'(credit);
    end
  end

endmodule
