// Broadcast band

module ssm_band_bc #(
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  // command, straight from the sequencer and token path flops
  input  logic             valid,
  input  logic [2:0]       cmd,
  input  logic [7:0]       arg,
  input  logic [3:0][31:0] value,
  input  logic [13:0]      bist,
  // issued command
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

  logic [1:0]       side_valid [DEPTH];
  logic [24:0]      side_common [DEPTH][2];
  logic [1:0][63:0] side_value [DEPTH];
  logic [1:0]       side_rst_n [DEPTH];
  logic [13:0]      bist_delay [DEPTH];

  // The command pipe, the B and C flops, the step*x head and the decay
  // registers are the issue flops, so the band takes their selected value
  // directly. At DEPTH 2 one stage on each side reaches both partitions there.
  assign issue_valid = valid;
  assign issue_common = {cmd, arg, bist};
  assign issue_value = value;

  assign side_valid[0] = {2{issue_valid}};
  assign side_common[0][0] = issue_common;
  assign side_common[0][1] = issue_common;
  assign side_value[0] = {issue_value[3], issue_value[2], issue_value[1], issue_value[0]};
  assign side_rst_n[0] = {2{!rst}};

  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_stage
    for (genvar side = 0; side < 2; side++) begin : g_side
      ssm_band_stage #(
        .WIDTH (25 + 64)
      ) u_stage (
        .clk       (clk),
        .rst       (rst),
        .valid_in  (side_valid[stage-1][side]),
        .data_in   ({side_common[stage-1][side], side_value[stage-1][side]}),
        .valid_out (side_valid[stage][side]),
        .data_out  ({side_common[stage][side], side_value[stage][side]})
      );
    end

    // pipe the partition reset along the same path
    always_ff @(posedge clk) begin
      side_rst_n[stage] <= side_rst_n[stage-1];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_part
    assign part_valid[p] = side_valid[DEPTH-1][p/2];
    assign part_common[p] = side_common[DEPTH-1][p/2];
    assign part_value[p] = side_value[DEPTH-1][p/2][32*(p%2) +: 32];
    assign part_rst_n[p] = side_rst_n[DEPTH-1][p/2];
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
