// Page-in link staging for one partition, at two and three lanes

module ssm_dma_pgin_part #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  // beat from the read response, for this stage's partition
  input  logic         load,
  input  logic         capture,
  input  logic [255:0] beat,
  output logic         take_next,
  // link towards the partition
  output logic         flit_valid,
  output logic [63:0]  flit_data,
  input  logic         credit,
  // every flit sent and acknowledged
  output logic         idle
);

  logic [255:0]  held;
  logic [2:0]    remaining;
  logic [2:0]    remaining_next;
  logic [2:0]    remaining_idle;
  logic [5:0]    credits;
  logic [5:0]    credits_next;

  // send the low flit while the partition holds a credit
  assign flit_valid = (remaining != 3'd0) && (credits != 6'd0);
  assign flit_data = held[63:0];

  // count remaining flits and link credits
  always_comb begin
    remaining_next = remaining;
    if (load) begin
      remaining_next = 3'd4;
    end else if (flit_valid) begin
      remaining_next = remaining - 3'd1;
    end
  end

  assign credits_next = credits + 6'(credit) - 6'(flit_valid);

  // Predict from the next state whether a beat can be loaded at the following
  // edge, because the response ready is a flop. The prediction leaves out a
  // load in this cycle, because the read side asks only stages that are not
  // loaded, and the load comes late from the port.
  assign remaining_idle = flit_valid ? remaining - 3'd1 : remaining;
  assign take_next = (remaining_idle == 3'd0) || ((remaining_idle == 3'd1) && (credits_next != 6'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 3'd0;
      credits <= 6'(DEPTH);
    end else begin
      remaining <= remaining_next;
      credits <= credits_next;
    end
  end

  // shift the held beat one flit per send
  // The read side captures a beat whenever this stage is predicted free, and
  // counts it only when it is fresh.
  always_ff @(posedge clk) begin
    if (capture) begin
      held <= beat;
    end else if (flit_valid) begin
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
  assign idle = (remaining == 3'd0) && (credits == 6'(DEPTH));

endmodule
