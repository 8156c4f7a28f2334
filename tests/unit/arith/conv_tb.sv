// Convolution datapath bench

module conv_tb;

  import ssm_pkg::*;

  logic         clk = 1'b0;
  logic [15:0]  bias = '0;
  logic [15:0]  w [4] = '{default: '0};
  logic [15:0]  u [4] = '{default: '0};
  logic [15:0]  out;
  logic [159:0] vectors [$];
  logic [159:0] line;
  string        path;
  int           file;
  int           errors = 0;


  ssm_conv_datapath dut (
    .clk(clk),
    .bias(bias),
    .w0(w[0]),
    .w1(w[1]),
    .w2(w[2]),
    .w3(w[3]),
    .u0(u[0]),
    .u1(u[1]),
    .u2(u[2]),
    .u3(u[3]),
    .out(out)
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
    $display("conv: %0d vectors from %s, latency %0d", vectors.size(), path, CONV_LAT);

    // Stream one vector a cycle and check CONV_LAT cycles later
    for (int i = 0; i < vectors.size() + CONV_LAT; i++) begin
      @(negedge clk);
      if (i >= CONV_LAT && out !== vectors[i-CONV_LAT][15:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("conv: %h gave %h, expected %h", vectors[i-CONV_LAT][159:16], out,
                   vectors[i-CONV_LAT][15:0]);
        end
      end
      if (i < vectors.size()) begin
        bias = vectors[i][159:144];
        for (int tap = 0; tap < 4; tap++) begin
          w[tap] = vectors[i][143-16*tap -: 16];
          u[tap] = vectors[i][79-16*tap -: 16];
        end
      end
    end

    $display("conv: %0d vectors, %0d mismatches", vectors.size(), errors);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
