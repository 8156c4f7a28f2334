// Carry-save integer multiplier

module ssm_fp_int_mul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 17
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum_row,
  output logic [A_WIDTH+B_WIDTH-1:0] carry_row
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Count the rows left after a number of 3:2 levels
  function automatic int row_count(input int level);
    int count;
    count = B_WIDTH;
    for (int step = 0; step < level; step++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  // Count the 3:2 levels down to two rows
  function automatic int level_count();
    int level;
    level = 0;
    while (row_count(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Form partial products
  logic [WIDTH-1:0] tree [LEVELS+1][B_WIDTH];

  for (genvar row = 0; row < B_WIDTH; row++) begin : partial
    assign tree[0][row] = b[row] ? {{B_WIDTH{1'b0}}, a} << row : {WIDTH{1'b0}};
  end

  // Reduce to two rows with 3:2 compressors
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = row_count(level);
    localparam int GROUPS = COUNT / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end
  end

  assign sum_row = tree[LEVELS][0];
  assign carry_row = tree[LEVELS][1];

endmodule
