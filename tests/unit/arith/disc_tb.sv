// Step-scaled input bench

module disc_tb;

  import ssm_pkg::*;

  logic        clk = 1'b0;
  logic [15:0] step = '0;
  logic [15:0] x = '0;
  logic [31:0] stepx;
  logic [95:0] vectors [$];
  logic [95:0] line;
  string       path;
  int          file;
  int          errors = 0;


  ssm_disc_datapath dut (
    .clk(clk),
    .step(step),
    .x(x),
    .stepx(stepx)
  );

  always #1 clk = ~clk;

  initial begin
    // Keep the multiplier vectors whose operands are both BF16
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/fp_mul.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "disc: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      if (line[79:64] == 16'd0 && line[47:32] == 16'd0) begin
        vectors.push_back(line);
      end
    end
    $fclose(file);
    $display("disc: %0d BF16 vectors from %s, latency %0d", vectors.size(), path, DISC_LAT);

    // Stream one vector a cycle and check DISC_LAT cycles later
    for (int i = 0; i < vectors.size() + DISC_LAT; i++) begin
      @(negedge clk);
      if (i >= DISC_LAT && stepx !== vectors[i-DISC_LAT][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("disc: %h * %h gave %h, expected %h", vectors[i-DISC_LAT][95:80],
                   vectors[i-DISC_LAT][63:48], stepx, vectors[i-DISC_LAT][31:0]);
        end
      end
      if (i < vectors.size()) begin
        step = vectors[i][95:80];
        x = vectors[i][63:48];
      end
    end

    $display("disc: %0d vectors, %0d mismatches", vectors.size(), errors);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
