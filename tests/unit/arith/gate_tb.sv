// Gate datapath bench

module gate_tb;

  import ssm_pkg::*;

  logic         clk = 1'b0;
  logic [31:0]  y = '0;
  logic [31:0]  d = '0;
  logic [15:0]  x = '0;
  logic [15:0]  z = '0;
  logic         rst = 1'b1;
  logic [31:0]  total;
  logic [15:0]  out;
  logic [111:0] vectors [$];
  logic [111:0] line;
  string        path;
  int           file;
  int           errors = 0;

  ssm_gate_datapath dut (
    .clk(clk),
    .y(y),
    .d(d),
    .x(x),
    .total(total)
  );

  // SiLU of z and the final multiply come from the shared unit, as in the token path
  ssm_front_silu u_silu (
    .clk(clk),
    .rst(rst),
    .gate_valid(1'b1),
    .gate_z(z),
    .gate_total(total),
    .front_valid(1'b0),
    .front_value(32'd0),
    .front_grant(),
    .result(out),
    .front_result_valid()
  );

  always #1 clk = ~clk;

  initial begin
    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/gate.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "gate: cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    $display("gate: %0d vectors from %s, latency %0d", vectors.size(), path, GATE_LAT);

    repeat (2) @(negedge clk);
    rst = 1'b0;

    // Stream one vector a cycle and check GATE_LAT cycles later
    for (int i = 0; i < vectors.size() + GATE_LAT; i++) begin
      @(negedge clk);
      if (i >= GATE_LAT && out !== vectors[i-GATE_LAT][15:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("gate: y %h d %h x %h z %h gave %h, expected %h", vectors[i-GATE_LAT][111:80],
                   vectors[i-GATE_LAT][79:48], vectors[i-GATE_LAT][47:32], vectors[i-GATE_LAT][31:16],
                   out, vectors[i-GATE_LAT][15:0]);
        end
      end
      if (i < vectors.size()) begin
        y = vectors[i][111:80];
        d = vectors[i][79:48];
        x = vectors[i][47:32];
        z = vectors[i][31:16];
      end
    end

    $display("gate: %0d vectors, %0d mismatches", vectors.size(), errors);
    if (errors == 0 && vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
