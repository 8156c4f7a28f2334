// Register FIFO

module ssm_part_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // store, one clock gate an entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ssm_part_hold #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .test_mode(test_mode),
      .enable(push && write_pointer == POINTER_BITS'(index)),
      .d(push_data),
      .q(entry[index])
    );
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign head = entry[read_pointer];
  assign empty = count == '0;
  assign full = count == (POINTER_BITS+1)'(DEPTH);

  // The assertions judge only states that a reset has produced, because
  // gate-level runs start from random register contents. The flag has no
  // load but the assertions, which synthesis leaves out, so it maps to no cell.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
