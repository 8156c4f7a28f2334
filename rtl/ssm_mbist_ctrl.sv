// March C- controller

module ssm_mbist_ctrl #(
  parameter int DRAIN_CYCLES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output ssm_pkg::bist_op_t bist,
  output logic              done,
  output logic              running
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;

  logic [2:0]        element;
  logic [7:0]        addr;
  logic              second;
  logic              paired;
  logic              descending;
  logic              ones_first;
  logic              element_end;
  logic              drain_end;
  logic              issue;
  ssm_pkg::bist_op_t op;
  ssm_pkg::bist_op_t bist_q;
  logic              running_q;
  logic              done_q;

  // decode the march position
  // Elements 1 to 4 read and then write each address, 2 and 4 read ones, 3 and 4 run downwards.
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign ones_first = element == 3'd2 || element == 3'd4;
  assign element_end = (paired ? second : 1'b1) && (descending ? addr == 8'd0 : addr == 8'd255);
  assign drain_end = addr == 8'(DRAIN_CYCLES - 1);
  assign issue = running_q && element != DRAIN;

  always_comb begin
    op.active = issue;
    op.write = issue && (element == 3'd0 || (paired && second));
    op.read = issue && (element == LAST_ELEMENT || (paired && !second));
    op.data = issue && paired && (second ^ ones_first);
    op.clear = issue && element == 3'd0 && addr == 8'd0;
    op.last = issue && element == LAST_ELEMENT && addr == 8'd255;
    op.addr = issue ? addr : 8'd0;
  end

  // step through the elements
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      element <= 3'd0;
      addr <= 8'd0;
      second <= 1'b0;
    end else if (!running_q) begin
      if (start) begin
        running_q <= 1'b1;
        done_q <= 1'b0;
        element <= 3'd0;
        addr <= 8'd0;
        second <= 1'b0;
      end
    end else if (element == DRAIN) begin
      addr <= addr + 8'd1;
      if (drain_end) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
      end
    end else if (paired && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (element_end) begin
        element <= element + 3'd1;
        addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (descending) begin
        addr <= addr - 8'd1;
      end else begin
        addr <= addr + 8'd1;
      end
    end
  end

  // register the operation
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_q <= '0;
    end else begin
      bist_q <= op;
    end
  end

  assign bist = bist_q;
  assign done = done_q;
  assign running = running_q;

endmodule
