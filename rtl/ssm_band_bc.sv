// Broadcast band

module ssm_band_bc #(
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst,
  // command into the issue flop
  input  logic             valid,
  input  logic [2:0]       cmd,
  input  logic [7:0]       arg,
  input  logic [3:0][31:0] value,
  input  logic [13:0]      bist,
  // issue flop
  output logic             issue_valid,
  output logic [24:0]      issue_common,
  output logic [3:0][31:0] issue_value,
  // partition inputs
  output logic [3:0]       part_valid,
  output logic [24:0]      part_common [4],
  output logic [3:0][31:0] part_value,
  output logic [3:0]       part_rst_n,
  // top collars, in step with the partition input flops
  output logic [13:0]      top_bist
);

  logic [24:0]      common;
  logic [1:0]       side_valid;
  logic [24:0]      side_common [2];
  logic [1:0][63:0] side_value;
  logic [1:0]       side_rst_n;
  logic [13:0]      bist_delay [DEPTH];

  assign common = {cmd, arg, bist};

  // issue flop
  ssm_band_stage #(
    .WIDTH (25 + 128)
  ) u_issue (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (valid),
    .data_in   ({common, value}),
    .valid_out (issue_valid),
    .data_out  ({issue_common, issue_value})
  );

  // west and east halves of the band
  for (genvar side = 0; side < 2; side++) begin : g_side
    ssm_band_stage #(
      .WIDTH (25 + 64)
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .valid_in  (issue_valid),
      .data_in   ({issue_common, issue_value[2*side+1], issue_value[2*side]}),
      .valid_out (side_valid[side]),
      .data_out  ({side_common[side], side_value[side]})
    );
  end

  // one stage beside each partition
  for (genvar p = 0; p < 4; p++) begin : g_part
    ssm_band_stage #(
      .WIDTH (25 + 32)
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .valid_in  (side_valid[p/2]),
      .data_in   ({side_common[p/2], side_value[p/2][32*(p%2) +: 32]}),
      .valid_out (part_valid[p]),
      .data_out  ({part_common[p], part_value[p]})
    );
  end

  // pipe the partition reset along the same path
  always_ff @(posedge clk) begin
    side_rst_n <= {2{!rst}};
    for (int p = 0; p < 4; p++) begin
      part_rst_n[p] <= side_rst_n[p/2];
    end
  end

  // Delay the BIST operation for the top collars by the issue-to-partition
  // depth, so that every collar acts on it in the same cycle.
  always_ff @(posedge clk) begin
    bist_delay[0] <= issue_common[13:0];
    for (int s = 1; s < DEPTH; s++) begin
      bist_delay[s] <= bist_delay[s-1];
    end
  end

  assign top_bist = bist_delay[DEPTH-1];

endmodule
