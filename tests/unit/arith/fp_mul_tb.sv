// FP32 multiplier bench

module fp_mul_tb;

  import ssm_pkg::*;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] product;
  logic [17:0] silu_product;
  logic [31:0] expected;
  logic [95:0] vectors [$];
  logic [95:0] line;
  string       path;
  int          file;
  int          errors = 0;

  ssm_fp_mul dut (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product)
  );

  // The SiLU's multiplier keeps fraction bits 14 to 0 as one sticky bit
  ssm_fp_mul_silu silu (
    .clk(clk),
    .a(a),
    .b(b),
    .product(silu_product)
  );

  always #1 clk = ~clk;

  initial begin
    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/fp_mul.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fp_mul: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    $display("fp_mul: %0d vectors from %s", vectors.size(), path);

    // Stream one vector a cycle and check FP_MUL_LAT cycles later
    for (int i = 0; i < vectors.size() + FP_MUL_LAT; i++) begin
      @(negedge clk);
      if (i >= FP_MUL_LAT && product !== vectors[i-FP_MUL_LAT][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("fp_mul: %h * %h gave %h, expected %h", vectors[i-FP_MUL_LAT][95:64],
                   vectors[i-FP_MUL_LAT][63:32], product, vectors[i-FP_MUL_LAT][31:0]);
        end
      end
      expected = i >= FP_MUL_LAT ? vectors[i-FP_MUL_LAT][31:0] : '0;
      if (i >= FP_MUL_LAT && silu_product !== {expected[31:15], expected[14:0] != 15'd0}) begin
        errors++;
        if (errors <= 10) begin
          $display("fp_mul: silu %h * %h gave %h, expected %h", vectors[i-FP_MUL_LAT][95:64],
                   vectors[i-FP_MUL_LAT][63:32], silu_product, {expected[31:15], expected[14:0] != 15'd0});
        end
      end
      if (i < vectors.size()) begin
        a = vectors[i][95:64];
        b = vectors[i][63:32];
      end
    end

    $display("fp_mul: %0d vectors, %0d mismatches", vectors.size(), errors);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
