// Partition link band

module ssm_band_link #(
  parameter bit BAND_STAGE = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  // page in, towards the partition
  input  logic        pg_in_valid,
  input  logic [63:0] pg_in_data,
  output logic        pg_in_credit,
  output logic        part_pg_in_valid,
  output logic [63:0] part_pg_in_data,
  input  logic        part_pg_in_credit,
  // page out, from the partition
  output logic        pg_out_valid,
  output logic [63:0] pg_out_data,
  input  logic        pg_out_credit,
  input  logic        part_pg_out_valid,
  input  logic [63:0] part_pg_out_data,
  output logic        part_pg_out_credit,
  // results and BIST status, from the partition
  output logic [31:0] res_y,
  output logic [3:0]  bist_fail,
  output logic        bist_done,
  input  logic        part_res_valid,
  input  logic [31:0] part_res_y,
  input  logic [3:0]  part_bist_fail,
  input  logic        part_bist_done
);

  // A partition beside the top tile connects its page links straight to the
  // DMA, and its result and BIST status straight to their users. A farther
  // one gets one band stage each way and one for its result and status.
  if (BAND_STAGE) begin : g_stage
    ssm_band_stage #(
      .WIDTH (64)
    ) u_pg_in (
      .clk       (clk),
      .rst       (rst),
      .valid_in  (pg_in_valid),
      .data_in   (pg_in_data),
      .valid_out (part_pg_in_valid),
      .data_out  (part_pg_in_data)
    );

    ssm_band_stage #(
      .WIDTH (64)
    ) u_pg_out (
      .clk       (clk),
      .rst       (rst),
      .valid_in  (part_pg_out_valid),
      .data_in   (part_pg_out_data),
      .valid_out (pg_out_valid),
      .data_out  (pg_out_data)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        pg_in_credit <= 1'b0;
        part_pg_out_credit <= 1'b0;
      end else begin
        pg_in_credit <= part_pg_in_credit;
        part_pg_out_credit <= pg_out_credit;
      end
    end

    // The stage keeps each result until the next one, because the gate
    // reads the four heads from the links in turn.
    always_ff @(posedge clk) begin
      if (part_res_valid) begin
        res_y <= part_res_y;
      end
    end

    always_ff @(posedge clk) begin
      bist_fail <= part_bist_fail;
      bist_done <= part_bist_done;
    end
  end else begin : g_direct
    assign part_pg_in_valid = pg_in_valid;
    assign part_pg_in_data = pg_in_data;
    assign pg_in_credit = part_pg_in_credit;
    assign pg_out_valid = part_pg_out_valid;
    assign pg_out_data = part_pg_out_data;
    assign part_pg_out_credit = pg_out_credit;

    // The partition's result register holds y until its next result, four
    // cycles later, which covers the gate's reads of heads 1 and 2.
    assign res_y = part_res_y;
    assign bist_fail = part_bist_fail;
    assign bist_done = part_bist_done;
  end

endmodule
