// State update lane

module ssm_lane #(
  parameter int PRODUCT_DELAY = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         step,
  input  logic         load,
  input  logic [127:0] word,
  input  logic         first_column,
  input  logic         last_column,
  input  logic         pass_start,
  input  logic [31:0]  decay,
  input  logic [31:0]  stepx,
  input  logic [15:0]  b,
  input  logic [15:0]  c,
  output logic [127:0] out_word,
  output logic         exit_valid,
  output logic [1:0]   exit_row,
  output logic         exit_last,
  output logic         exit_pass_start,
  output logic [31:0]  exit_sum
);

  import ssm_pkg::*;

  // Element stages, counted from the cycle in which row r enters the first multiplier.
  localparam int STAGE_STATE = FP_MUL_LAT + FP_ADD_LAT;
  localparam int STAGE_PRODUCT = STAGE_STATE + FP_MUL_LAT;
  localparam int QUEUE_DEPTH = 4;
  localparam int BUSY_CYCLES = PRODUCT_DELAY + STAGE_PRODUCT + QUEUE_DEPTH + FP_ADD_LAT + 8;

  typedef struct packed {
    logic       valid;
    logic [1:0] row;
    logic       first;
    logic       last;
    logic       pass_start;
  } element_t;

  logic [5:0]   busy_cycles;
  logic         lane_clk;
  logic [127:0] state_word;
  logic [2:0]   rows_left;
  logic [1:0]   row;
  logic         word_first;
  logic         word_last;
  logic         word_pass_start;
  logic [31:0]  lane_decay;
  element_t     element [STAGE_PRODUCT+1];
  logic [31:0]  decayed;
  logic [31:0]  input_product;
  logic [31:0]  input_delay [PRODUCT_DELAY];
  logic [31:0]  new_state;
  logic [31:0]  output_product;
  logic [1:0]   slot;
  logic [1:0]   position;
  element_t     queue_tag [QUEUE_DEPTH];
  logic [31:0]  queue_term [QUEUE_DEPTH];
  element_t     adder_tag [FP_ADD_LAT+1];
  logic [31:0]  previous_sum;
  logic [31:0]  sum;

  // run the lane clock from a step until its last sum has left
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_cycles <= 6'd0;
    end else if (step) begin
      busy_cycles <= 6'(BUSY_CYCLES);
    end else if (busy_cycles != 6'd0) begin
      busy_cycles <= busy_cycles - 6'd1;
    end
  end

  ssm_clock_gate u_lane_gate (
    .clk(clk),
    .enable(rst || step || busy_cycles != 6'd0),
    .test_mode(test_mode),
    .gated_clk(lane_clk)
  );

  // take a state word and step through its rows
  always_ff @(posedge lane_clk) begin
    if (load) begin
      state_word <= word;
      word_first <= first_column;
      word_last <= last_column;
      word_pass_start <= pass_start;
    end else begin
      state_word <= {32'd0, state_word[127:32]};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      rows_left <= 3'd0;
      row <= 2'd0;
    end else if (load) begin
      rows_left <= 3'd4;
      row <= 2'd0;
    end else if (rows_left != 3'd0) begin
      rows_left <= rows_left - 3'd1;
      row <= row + 2'd1;
    end
  end

  // take the decay with the first word of a pass
  ssm_part_hold #(
    .WIDTH(32)
  ) u_decay (
    .clk(clk),
    .test_mode(test_mode),
    .enable(load && pass_start),
    .d(decay),
    .q(lane_decay)
  );

  // follow each element down the pipeline
  assign element[0].valid = rows_left != 3'd0;
  assign element[0].row = row;
  assign element[0].first = word_first;
  assign element[0].last = word_last;
  assign element[0].pass_start = word_pass_start && row == 2'd0;

  always_ff @(posedge lane_clk) begin
    for (int stage = 1; stage <= STAGE_PRODUCT; stage++) begin
      if (rst) begin
        element[stage].valid <= 1'b0;
      end else begin
        element[stage].valid <= element[stage-1].valid;
      end
      element[stage].row <= element[stage-1].row;
      element[stage].first <= element[stage-1].first;
      element[stage].last <= element[stage-1].last;
      element[stage].pass_start <= element[stage-1].pass_start;
    end
  end

  // decay times state
  ssm_fp_mul u_decay_mul (
    .clk(lane_clk),
    .a(lane_decay),
    .b(state_word[31:0]),
    .product(decayed)
  );

  // step*x times B, ahead of the state by the read latency
  ssm_fp_mul_narrow u_input_mul (
    .clk(lane_clk),
    .a(stepx),
    .b(b),
    .product(input_product)
  );

  always_ff @(posedge lane_clk) begin
    input_delay[0] <= input_product;
    for (int stage = 1; stage < PRODUCT_DELAY; stage++) begin
      input_delay[stage] <= input_delay[stage-1];
    end
  end

  // new state
  ssm_fp_add u_state_add (
    .clk(lane_clk),
    .a(decayed),
    .b(input_delay[PRODUCT_DELAY-1]),
    .sum(new_state)
  );

  // gather the new word, row 0 in the low bits
  ssm_part_hold #(
    .WIDTH(128)
  ) u_out_word (
    .clk(clk),
    .test_mode(test_mode),
    .enable(element[STAGE_STATE].valid),
    .d({new_state, out_word[127:32]}),
    .q(out_word)
  );

  // C times new state
  ssm_fp_mul_narrow u_output_mul (
    .clk(lane_clk),
    .a(new_state),
    .b(c),
    .product(output_product)
  );

  // Every row's running sum circulates through the adder, and a cycle without a term adds -0,
  // which leaves any adder output unchanged. A term waits in the queue until its row's slot comes
  // round, so only the clear at the first column stands in the loop. The adder reads a zero
  // exponent as +0.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // queue each term for its row's slot
  assign position = element[STAGE_PRODUCT].row + ~slot;

  always_ff @(posedge lane_clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (element[STAGE_PRODUCT].valid && position == 2'(index)) begin
        queue_tag[index] <= element[STAGE_PRODUCT];
        queue_term[index] <= output_product;
      end else if (index < QUEUE_DEPTH - 1) begin
        queue_tag[index] <= queue_tag[index+1];
        queue_term[index] <= queue_term[index+1];
      end else begin
        queue_tag[index] <= '0;
        queue_term[index] <= 32'h8000_0000;
      end
      if (rst) begin
        queue_tag[index].valid <= 1'b0;
      end
    end
  end

  // clear the running sum at the first column
  assign previous_sum = {sum[31:23] & {9{!queue_tag[0].first}}, sum[22:0]};

  // accumulate y
  ssm_fp_add u_output_add (
    .clk(lane_clk),
    .a(previous_sum),
    .b(queue_term[0]),
    .sum(sum)
  );

  assign adder_tag[0] = queue_tag[0];

  always_ff @(posedge lane_clk) begin
    for (int stage = 1; stage <= FP_ADD_LAT; stage++) begin
      adder_tag[stage] <= adder_tag[stage-1];
      if (rst) begin
        adder_tag[stage].valid <= 1'b0;
      end
    end
  end

  assign exit_valid = adder_tag[FP_ADD_LAT].valid;
  assign exit_row = adder_tag[FP_ADD_LAT].row;
  assign exit_last = adder_tag[FP_ADD_LAT].last;
  assign exit_pass_start = adder_tag[FP_ADD_LAT].pass_start;
  assign exit_sum = sum;

  // The assertions judge only states that a reset has produced, because
  // gate-level runs start from random register contents. The flag has no
  // load but the assertions, which synthesis leaves out, so it maps to no cell.
  logic reset_seen = 1'b0;
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // one term a slot
  always_ff @(posedge lane_clk) begin
    if (!rst && reset_seen) begin
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
        assert (!(element[STAGE_PRODUCT].valid && position == 2'(index) && queue_tag[index+1].valid));
      end
      assert (!(queue_tag[0].valid && queue_tag[0].row != slot));
    end
  end

endmodule
