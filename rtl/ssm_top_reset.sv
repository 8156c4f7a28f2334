// Top reset tree

module ssm_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       port_active,
  output logic       port_rst,
  output logic       core_rst,
  output logic       l2_init,
  output logic [3:0] generation
);

  logic core_sync_n;
  logic ring_sync_n;
  logic port_open;
  logic core_rst_q;

  // synchronize both resets to clk
  ssm_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  ssm_reset_sync u_ring_sync (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sync_n)
  );

  // Close the ports from a flip-flop at the first clk edge after rst_n falls,
  // so that the handshake outputs change only on clk edges and a transfer at
  // that edge counts on both sides. core_rst rises at the same edge, so the
  // logic behind the ports is reset at the next one, with the ports closed.
  // core_rst falls at the edge that opens them again.
  always_ff @(posedge clk) begin
    port_open <= core_sync_n;
  end

  // Close them at once while both resets are asserted, because the flip-flop
  // has no value before the first clk edge at power-up. The L2 ports are idle
  // when both resets fall.
  assign port_active = port_open && (core_sync_n || ring_sync_n);
  assign port_rst = !port_active;

  always_ff @(posedge clk) begin
    core_rst <= ~core_sync_n;
    core_rst_q <= core_rst;
  end

  // initialize L2 bookkeeping only when both domains are in reset
  always_ff @(posedge clk) begin
    l2_init <= ~core_sync_n & ~ring_sync_n;
  end

  // step the tag generation at every reset of the core alone
  always_ff @(posedge clk) begin
    if (l2_init) begin
      generation <= 4'd0;
    end else if (core_rst && !core_rst_q) begin
      generation <= generation + 4'd1;
    end
  end

endmodule
