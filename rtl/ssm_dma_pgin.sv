// Page-in link staging for two partitions

module ssm_dma_pgin #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  // beat from the read response, for the two partitions in turn
  input  logic         load,
  input  logic         capture,
  input  logic [255:0] beat,
  output logic         take_next,
  // links towards the partitions
  output logic [1:0]   flit_valid,
  output logic [63:0]  flit_data,
  input  logic [1:0]   credit,
  // every flit sent and acknowledged
  output logic         idle
);

  logic [255:0]  held;
  logic          target;
  logic [2:0]    remaining;
  logic [2:0]    remaining_next;
  logic [2:0]    remaining_idle;
  logic [5:0]    credits [2];
  logic [5:0]    credits_next [2];
  logic          send;

  // send the low flit while the target partition holds a credit
  assign send = (remaining != 3'd0) && (credits[target] != 6'd0);
  assign flit_valid[0] = send && !target;
  assign flit_valid[1] = send && target;
  assign flit_data = held[63:0];

  // count remaining flits and link credits
  always_comb begin
    remaining_next = remaining;
    if (load) begin
      remaining_next = 3'd4;
    end else if (send) begin
      remaining_next = remaining - 3'd1;
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      credits_next[side] = credits[side] + 6'(credit[side]) - 6'(flit_valid[side]);
    end
  end

  // Predict from the next state whether a beat can be loaded at the following
  // edge, because the response ready is a flop. The next beat goes to the
  // other partition of the pair. The prediction leaves out a load in this
  // cycle, because the read side asks only the stage that is not loaded, and
  // the load comes late from the port.
  assign remaining_idle = send ? remaining - 3'd1 : remaining;
  assign take_next = (remaining_idle == 3'd0) || ((remaining_idle == 3'd1) && (credits_next[target] != 6'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 3'd0;
      target <= 1'b1;
      credits[0] <= 6'(DEPTH);
      credits[1] <= 6'(DEPTH);
    end else begin
      remaining <= remaining_next;
      credits[0] <= credits_next[0];
      credits[1] <= credits_next[1];
      if (load) begin
        target <= !target;
      end
    end
  end

  // shift the held beat one flit per send
  // The read side captures a beat whenever this stage is predicted free, and
  // counts it only when it is fresh.
  always_ff @(posedge clk) begin
    if (capture) begin
      held <= beat;
    end else if (send) begin
      held <= {64'd0, held[255:64]};
    end
  end

  // capture only into a free stage, and every counted beat
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!capture || remaining_idle == 3'd0);
      assert (!load || capture);
    end
  end

  // Report the stage idle once its flits are sent and every credit is back.
  assign idle = (remaining == 3'd0) && (credits[0] == 6'(DEPTH)) && (credits[1] == 6'(DEPTH));

endmodule
