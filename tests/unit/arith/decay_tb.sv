// Serial decay bench

module decay_tb;

  import ssm_pkg::*;

  localparam int LIMIT = 100;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [15:0] step = '0;
  logic [31:0] a = '0;
  logic        done;
  logic [31:0] result;
  logic [79:0] vectors [$];
  logic [79:0] line;
  string       path;
  int          file;
  int          errors = 0;
  int          cycles;
  int          longest = 0;

  ssm_fp_decay dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .step(step),
    .a(a),
    .done(done),
    .result(result)
  );

  always #1 clk = ~clk;

  initial begin
    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/sim/decay.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "decay: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    $display("decay: %0d vectors from %s", vectors.size(), path);
    repeat (2) @(negedge clk);
    rst = 1'b0;

    // Start one head at a time and wait for its result
    for (int i = 0; i < vectors.size(); i++) begin
      step = vectors[i][79:64];
      a = vectors[i][63:32];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      step = '0;
      a = '0;
      cycles = 1;
      while (!done && cycles < LIMIT) begin
        @(negedge clk);
        cycles++;
      end
      longest = cycles > longest ? cycles : longest;
      if (!done || result !== vectors[i][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("decay: exp(%h * %h) gave %h after %0d cycles, expected %h", vectors[i][79:64],
                   vectors[i][63:32], result, cycles, vectors[i][31:0]);
        end
      end
      @(negedge clk);
    end

    $display("decay: %0d vectors, %0d mismatches, at most %0d cycles a head", vectors.size(), errors, longest);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
