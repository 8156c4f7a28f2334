// Page-in link staging

module ssm_dma_pgin #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  // beat from the read response
  input  logic         load,
  input  logic [255:0] beat,
  output logic         take_next,
  // link towards the partition
  output logic         flit_valid,
  output logic [63:0]  flit_data,
  input  logic         credit,
  // credits returned since the last clear
  input  logic         clear_count,
  output logic [11:0]  returned
);

  logic [255:0]  held;
  logic [2:0]    remaining;
  logic [2:0]    remaining_next;
  logic [5:0]    credits;
  logic [5:0]    credits_next;
  logic          send;

  // send the low flit while a credit is held
  assign send = (remaining != 3'd0) && (credits != 6'd0);
  assign flit_valid = send;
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
    credits_next = credits;
    if (send && !credit) begin
      credits_next = credits - 6'd1;
    end else if (!send && credit) begin
      credits_next = credits + 6'd1;
    end
  end

  // Predict from the next state whether a beat can be loaded at the following
  // edge, because the response ready is a flop.
  assign take_next = (remaining_next == 3'd0) || ((remaining_next == 3'd1) && (credits_next != 6'd0));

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
  always_ff @(posedge clk) begin
    if (load) begin
      held <= beat;
    end else if (send) begin
      held <= {64'd0, held[255:64]};
    end
  end

  // count credits of the running page-in
  always_ff @(posedge clk) begin
    if (rst || clear_count) begin
      returned <= 12'd0;
    end else if (credit) begin
      returned <= returned + 12'd1;
    end
  end

endmodule
