// FP32 by BF16 multiplier bench

module mul_narrow_tb;

  import ssm_pkg::*;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [15:0] b = '0;
  logic [31:0] product;
  logic [31:0] compact_product;
  logic [79:0] vectors [$];
  logic [79:0] line;
  string       path;
  int          file;
  int          errors = 0;

  ssm_fp_mul_narrow dut (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product)
  );

  // The top's multiplier must give the same products
  ssm_fp_mul_narrow_compact compact (
    .clk(clk),
    .a(a),
    .b(b),
    .product(compact_product)
  );

  always #1 clk = ~clk;

  initial begin
    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/sim/mul_narrow.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "mul_narrow: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    $display("mul_narrow: %0d vectors from %s", vectors.size(), path);

    // Stream one vector a cycle and check FP_MUL_LAT cycles later
    for (int i = 0; i < vectors.size() + FP_MUL_LAT; i++) begin
      @(negedge clk);
      if (i >= FP_MUL_LAT && product !== vectors[i-FP_MUL_LAT][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mul_narrow: %h * %h gave %h, expected %h", vectors[i-FP_MUL_LAT][79:48],
                   vectors[i-FP_MUL_LAT][47:32], product, vectors[i-FP_MUL_LAT][31:0]);
        end
      end
      if (i >= FP_MUL_LAT && compact_product !== vectors[i-FP_MUL_LAT][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mul_narrow: compact %h * %h gave %h, expected %h", vectors[i-FP_MUL_LAT][79:48],
                   vectors[i-FP_MUL_LAT][47:32], compact_product, vectors[i-FP_MUL_LAT][31:0]);
        end
      end
      if (i < vectors.size()) begin
        a = vectors[i][79:48];
        b = vectors[i][47:32];
      end
    end

    $display("mul_narrow: %0d vectors, %0d mismatches", vectors.size(), errors);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
