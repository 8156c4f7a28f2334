// Logistic operands bench

module logistic_tb;

  import ssm_pkg::*;

  logic        clk = 1'b0;
  logic [31:0] value = '0;
  logic [31:0] factor;
  logic [31:0] scale;
  logic [31:0] result;
  logic [63:0] vectors [$];
  logic [63:0] line;
  string       path;
  int          file;
  int          errors = 0;

  ssm_fp_logistic dut (
    .clk(clk),
    .value(value),
    .factor(factor),
    .scale(scale)
  );

  // silu(v) is the product of the two operands
  ssm_fp_mul u_multiply (
    .clk(clk),
    .a(factor),
    .b(scale),
    .product(result)
  );

  always #1 clk = ~clk;

  initial begin
    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/silu.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "logistic: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    $display("logistic: %0d vectors from %s", vectors.size(), path);

    // Stream one vector a cycle and check SILU_LAT cycles later
    for (int i = 0; i < vectors.size() + SILU_LAT; i++) begin
      @(negedge clk);
      if (i >= SILU_LAT && result !== vectors[i-SILU_LAT][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("logistic: silu(%h) gave %h, expected %h", vectors[i-SILU_LAT][63:32],
                   result, vectors[i-SILU_LAT][31:0]);
        end
      end
      if (i < vectors.size()) begin
        value = vectors[i][63:32];
      end
    end

    $display("logistic: %0d vectors, %0d mismatches", vectors.size(), errors);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
