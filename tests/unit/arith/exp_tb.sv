// Exponential bench

module exp_tb;

  import ssm_pkg::*;

  logic        clk = 1'b0;
  logic [31:0] value = '0;
  logic [31:0] result;
  logic [63:0] vectors [$];
  logic [63:0] line;
  string       path;
  int          file;
  int          errors = 0;

  ssm_exp dut (
    .clk(clk),
    .value(value),
    .result(result)
  );

  always #1 clk = ~clk;

  initial begin
    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/exp.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "exp: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    $display("exp: %0d vectors from %s", vectors.size(), path);

    // Stream one vector a cycle and check EXP_LAT cycles later
    for (int i = 0; i < vectors.size() + EXP_LAT; i++) begin
      @(negedge clk);
      if (i >= EXP_LAT && result !== vectors[i-EXP_LAT][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("exp: exp(%h) gave %h, expected %h", vectors[i-EXP_LAT][63:32],
                   result, vectors[i-EXP_LAT][31:0]);
        end
      end
      if (i < vectors.size()) begin
        value = vectors[i][63:32];
      end
    end

    $display("exp: %0d vectors, %0d mismatches", vectors.size(), errors);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
