// FP32 adder bench

module fp_add_tb;

  import ssm_pkg::*;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] sum;
  logic [31:0] compact_sum;
  logic [95:0] vectors [$];
  logic [95:0] line;
  string       path;
  int          file;
  int          errors = 0;

  ssm_fp_add dut (
    .clk(clk),
    .a(a),
    .b(b),
    .sum(sum)
  );

  // The top's adder must give the same sums
  ssm_fp_add_compact compact (
    .clk(clk),
    .a(a),
    .b(b),
    .sum(compact_sum)
  );

  always #1 clk = ~clk;

  initial begin
    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/fp_add.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fp_add: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    $display("fp_add: %0d vectors from %s", vectors.size(), path);

    // Stream one vector a cycle and check FP_ADD_LAT cycles later
    for (int i = 0; i < vectors.size() + FP_ADD_LAT; i++) begin
      @(negedge clk);
      if (i >= FP_ADD_LAT && sum !== vectors[i-FP_ADD_LAT][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("fp_add: %h + %h gave %h, expected %h", vectors[i-FP_ADD_LAT][95:64],
                   vectors[i-FP_ADD_LAT][63:32], sum, vectors[i-FP_ADD_LAT][31:0]);
        end
      end
      if (i >= FP_ADD_LAT && compact_sum !== vectors[i-FP_ADD_LAT][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("fp_add: compact %h + %h gave %h, expected %h", vectors[i-FP_ADD_LAT][95:64],
                   vectors[i-FP_ADD_LAT][63:32], compact_sum, vectors[i-FP_ADD_LAT][31:0]);
        end
      end
      if (i < vectors.size()) begin
        a = vectors[i][95:64];
        b = vectors[i][63:32];
      end
    end

    $display("fp_add: %0d vectors, %0d mismatches", vectors.size(), errors);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
