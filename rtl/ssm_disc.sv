// Step-scaled input stream

module ssm_disc
  import ssm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            stream_ready,
  output logic                  stream_done,
  output logic                  stream_set,
  input  logic [1:0][3:0][15:0] step,
  input  logic [1:0]            write_pass,
  input  logic [5:0]            write_count,
  output logic                  read_request,
  output logic [7:0]            read_addr,
  input  logic                  read_grant,
  input  logic [31:0]           rdata,
  output logic                  stepx_valid,
  input  logic                  stepx_ready,
  output logic [3:0]            stepx_slot,
  output logic [3:0][31:0]      stepx
);

  localparam int SLOTS = 4 * LANES;

  logic [1:0]            pass;
  logic [5:0]            row;
  logic [1:0]            head;
  logic                  slot_active;
  logic                  busy;
  logic [1:0]            write_lag;
  logic                  row_written;
  logic                  slot_start;
  logic                  taken;
  logic [15:0]           step_value;
  logic [31:0]           product;
  logic [RAM_RD_LAT-1:0] read_pipe;
  logic [RAM_RD_LAT-1:0] set_pipe;
  logic [RAM_RD_LAT-1:0][1:0] head_pipe;
  logic [DISC_LAT-1:0]   product_pipe;
  logic [DISC_LAT-1:0][1:0] product_head;
  logic [5:0]            offer_row;

  // wait for the row's x values
  // A row needs the x beats of all four heads of its quad, written by the front end of the
  // same pass. write_lag tells whether the front end is on this pass or already past it.
  assign write_lag = write_pass - pass;
  assign row_written = write_lag == 2'd1 || write_lag == 2'd2 || (write_lag == 2'd0 && write_count > {row[5:2], 2'b11});

  // read four heads per slot
  // A slot starts only when the previous one has been taken, because its products land
  // straight in the offered registers.
  assign slot_start = !slot_active && !busy && stream_ready[pass[0]] && row_written;
  assign taken = stepx_valid && stepx_ready;
  assign read_request = slot_active;
  assign read_addr = {row, head};

  always_ff @(posedge clk) begin
    if (rst) begin
      pass <= 2'd0;
      row <= 6'd0;
      head <= 2'd0;
      slot_active <= 1'b0;
      busy <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      if (slot_start) begin
        busy <= 1'b1;
      end else if (taken) begin
        busy <= 1'b0;
      end
      stream_done <= 1'b0;
      if (slot_start) begin
        slot_active <= 1'b1;
      end
      if (slot_active && read_grant) begin
        head <= head + 2'd1;
        if (head == 2'd3) begin
          slot_active <= 1'b0;
          row <= row + 6'd1;
          if (row == 6'd63) begin
            pass <= pass + 2'd1;
            stream_done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stream_set <= pass[0];
  end

  // multiply by step
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      product_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[RAM_RD_LAT-2:0], slot_active && read_grant};
      product_pipe <= {product_pipe[DISC_LAT-2:0], read_pipe[RAM_RD_LAT-1]};
    end
  end

  always_ff @(posedge clk) begin
    set_pipe <= {set_pipe[RAM_RD_LAT-2:0], pass[0]};
    head_pipe <= {head_pipe[RAM_RD_LAT-2:0], head};
    product_head <= {product_head[DISC_LAT-2:0], head_pipe[RAM_RD_LAT-1]};
  end

  assign step_value = step[set_pipe[RAM_RD_LAT-1]][head_pipe[RAM_RD_LAT-1]];

  ssm_disc_datapath u_disc (
    .clk(clk),
    .step(step_value),
    .x(rdata[31:16]),
    .stepx(product)
  );

  // offer the slot when its fourth head is in
  always_ff @(posedge clk) begin
    if (product_pipe[DISC_LAT-1]) begin
      stepx[product_head[DISC_LAT-1]] <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stepx_valid <= 1'b0;
      stepx_slot <= 4'd0;
      offer_row <= 6'd0;
    end else begin
      if (product_pipe[DISC_LAT-1] && product_head[DISC_LAT-1] == 2'd3) begin
        stepx_valid <= 1'b1;
      end else if (taken) begin
        stepx_valid <= 1'b0;
      end
      if (taken) begin
        offer_row <= offer_row + 6'd1;
        if (stepx_slot == 4'(SLOTS - 1) || offer_row == 6'd63) begin
          stepx_slot <= 4'd0;
        end else begin
          stepx_slot <= stepx_slot + 4'd1;
        end
      end
    end
  end

endmodule
