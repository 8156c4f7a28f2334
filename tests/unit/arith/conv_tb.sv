// Convolution datapath bench

module conv_tb;

  import ssm_pkg::*;

  localparam int SUM_LAT = 3 * FP_ADD_LAT + FP_MUL_LAT + FP_ADD_LAT;
  localparam int MAX_CYCLES = 400000;

  logic         clk = 1'b0;
  logic         first = 1'b0;
  logic [15:0]  bias = '0;
  logic [15:0]  weight = '0;
  logic [15:0]  value = '0;
  logic         rst = 1'b1;
  logic [31:0]  sum;
  logic [15:0]  out;
  logic [159:0] vectors [$];
  logic [159:0] line;
  string        path;
  int           file;
  int           errors = 0;
  int           checked = 0;
  int           issue_vector [MAX_CYCLES];
  int           issue_term [MAX_CYCLES];
  int           check_vector [MAX_CYCLES];
  int           cycles;
  int           start;

  ssm_conv_datapath dut (
    .clk(clk),
    .first(first),
    .bias(bias),
    .weight(weight),
    .value(value),
    .sum(sum)
  );

  // SiLU and narrowing follow in the shared unit, which the gate leaves free here
  ssm_front_silu u_silu (
    .clk(clk),
    .rst(rst),
    .gate_valid(1'b0),
    .gate_z(16'd0),
    .gate_total(32'd0),
    .front_valid(1'b1),
    .front_value(sum),
    .front_grant(),
    .result(out),
    .front_result_valid()
  );

  always #1 clk = ~clk;

  initial begin
    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/conv.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "conv: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    while (vectors.size() % 4 != 0) begin
      void'(vectors.pop_back());
    end
    $display("conv: %0d vectors from %s, sum after %0d cycles", vectors.size(), path, SUM_LAT);

    // Plan groups of four channels, tap-major, with a gap after some groups
    for (int t = 0; t < MAX_CYCLES; t++) begin
      issue_vector[t] = -1;
      check_vector[t] = -1;
    end
    start = 0;
    for (int group = 0; group < vectors.size() / 4; group++) begin
      for (int k = 0; k < 16; k++) begin
        issue_vector[start + k] = 4 * group + k % 4;
        issue_term[start + k] = k / 4;
      end
      for (int channel = 0; channel < 4; channel++) begin
        check_vector[start + SUM_LAT + channel + SILU_LAT + 1] = 4 * group + channel;
      end
      start += 16 + (group % 5 == 2 ? group % 7 : 0);
    end
    cycles = start + SUM_LAT + SILU_LAT + 5;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    // Issue one term a cycle and check each channel after SiLU and narrowing
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (check_vector[t] >= 0) begin
        checked++;
        if (out !== vectors[check_vector[t]][15:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("conv: %h gave %h, expected %h", vectors[check_vector[t]][159:16], out,
                     vectors[check_vector[t]][15:0]);
          end
        end
      end
      first = 1'b0;
      if (issue_vector[t] >= 0) begin
        line = vectors[issue_vector[t]];
        first = issue_term[t] == 0;
        weight = line[143-16*issue_term[t] -: 16];
        value = line[79-16*issue_term[t] -: 16];
      end

      // give the bias when the first product reaches the adder
      if (t >= FP_MUL_LAT && issue_vector[t-FP_MUL_LAT] >= 0 && issue_term[t-FP_MUL_LAT] == 0) begin
        bias = vectors[issue_vector[t-FP_MUL_LAT]][159:144];
      end
    end

    $display("conv: %0d vectors, %0d checked, %0d mismatches", vectors.size(), checked, errors);
    if (errors == 0 && checked == vectors.size()) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
