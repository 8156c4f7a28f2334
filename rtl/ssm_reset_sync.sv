// Reset synchronizer

module ssm_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both edges of the reset pass the two stages, so the reset never acts between clock edges.
  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    stage0 <= rst_n_in;
    stage1 <= stage0;
  end

  // pass the raw reset in scan test
  assign rst_n_out = test_mode ? rst_n_in : stage1;

endmodule
