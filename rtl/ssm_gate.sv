// Output gate

module ssm_gate
  import ssm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,
  input  logic                  res_valid,
  input  logic [5:0]            res_row,
  input  logic [3:0][31:0]      res_y,
  output logic                  read_request,
  output logic [7:0]            read_addr,
  input  logic [31:0]           rdata,
  output logic [1:0]            read_pass,
  output logic [7:0]            read_index,
  input  logic [1:0][3:0][31:0] d,
  output logic                  silu_request,
  output logic [15:0]           silu_z,
  output logic [31:0]           silu_total,
  input  logic [15:0]           silu_result,
  output logic                  gate_done,
  output logic                  gate_set,
  output logic                  tok_out_valid,
  input  logic                  tok_out_ready,
  output logic [127:0]          tok_out_data,
  output logic                  tok_out_last,
  output logic                  gate_free,
  output logic                  pass_done
);

  localparam int ROUND_BEATS = 2 * LANES;
  localparam int DEPTH = GATE_ROUNDS * ROUND_BEATS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                   reading;
  logic [5:0]             row;
  logic [1:0]             head;
  logic [RAM_RD_LAT-1:0]  read_pipe;
  logic [RAM_RD_LAT-1:0]  last_pipe;
  logic [RAM_RD_LAT-1:0][1:0]  head_pipe;
  logic [RAM_RD_LAT-1:0][31:0] y_pipe;
  logic                   op_set;
  logic [31:0]            d_value;
  logic [15:0]            gated;
  logic [GATE_LAT-1:0]    gate_pipe;
  logic [1:0]             out_row;
  logic [1:0]             out_head;
  logic [3:0]             out_quad;
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  count_next;
  logic [COUNT_BITS-1:0]  write_entry;
  logic                   commit;
  logic                   send;
  logic [DEPTH-1:0][127:0] beats;
  logic [DEPTH-1:0]       last_flags;
  logic [4:0]             beat_number;
  logic [$clog2(ROUND_BEATS)-1:0] round_beat;

  // read x and z for each head of a result row
  // Each result link holds y until the next row, which comes four cycles later at the
  // earliest. The band stages of partitions 0 and 3 hold it from the cycle of the result,
  // the output registers of partitions 1 and 2 from one cycle before. Head 0 is read in
  // the cycle of the result and head 3 just before the next row.
  assign reading = res_valid || head != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= 6'd0;
      head <= 2'd0;
      read_pass <= 2'd0;
    end else if (reading) begin
      head <= head + 2'd1;
      if (head == 2'd3) begin
        row <= row + 6'd1;
        if (row == 6'd63) begin
          read_pass <= read_pass + 2'd1;
        end
      end
    end
  end

  assign read_request = reading;
  assign read_addr = {row, head};
  assign read_index = {row, head};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[RAM_RD_LAT-2:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    last_pipe <= {last_pipe[RAM_RD_LAT-2:0], row == 6'd63 && head == 2'd3};
    head_pipe <= {head_pipe[RAM_RD_LAT-2:0], head};
    y_pipe <= {y_pipe[RAM_RD_LAT-2:0], res_y[head]};
  end

  // gate one value a cycle
  // D of a pass is released when its last row enters the datapath. Until then the front end
  // cannot claim the register set for the packet two passes later.
  assign d_value = d[op_set][head_pipe[RAM_RD_LAT-1]];
  assign silu_request = read_pipe[RAM_RD_LAT-1];
  assign silu_z = rdata[15:0];

  ssm_gate_datapath u_gate (
    .clk(clk),
    .y(y_pipe[RAM_RD_LAT-1]),
    .d(d_value),
    .x(rdata[31:16]),
    .total(silu_total)
  );

  assign gated = silu_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_set <= 1'b0;
      gate_done <= 1'b0;
    end else begin
      gate_done <= read_pipe[RAM_RD_LAT-1] && last_pipe[RAM_RD_LAT-1];
      if (read_pipe[RAM_RD_LAT-1] && last_pipe[RAM_RD_LAT-1]) begin
        op_set <= !op_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    gate_set <= op_set;
  end

  // place results into output beats
  // Beat 2q holds heads 0 and 1 of quad q and beat 2q+1 heads 2 and 3, four rows each.
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_pipe <= '0;
    end else begin
      gate_pipe <= {gate_pipe[GATE_LAT-2:0], read_pipe[RAM_RD_LAT-1]};
    end
  end

  assign commit = gate_pipe[GATE_LAT-1] && out_row == 2'd3 && out_head == 2'd3;

  // queue the beats behind the output register
  // Entry 0 is the output register. Committed beats fill the queue from there, the two
  // beats of the open quad follow them, and every beat taken at the port moves the queue
  // down by one entry. The round's credit returns only when its last beat is taken, so the
  // queue holds GATE_ROUNDS rounds in all.
  assign send = tok_out_valid && tok_out_ready;
  assign write_entry = count + COUNT_BITS'(out_head[1]) - COUNT_BITS'(send);
  assign count_next = count + (commit ? COUNT_BITS'(2) : '0) - COUNT_BITS'(send);

  // Decode the entry and element with constant indices, because Yosys
  // mis-builds a write with both a variable word and a variable part-select.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH - 1; entry++) begin
      if (send) begin
        beats[entry] <= beats[entry+1];
        last_flags[entry] <= last_flags[entry+1];
      end
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int element = 0; element < 8; element++) begin
        if (gate_pipe[GATE_LAT-1] && write_entry == COUNT_BITS'(entry) && {out_head[0], out_row} == 3'(element)) begin
          beats[entry][16*element +: 16] <= gated;
        end
      end
      if (commit && write_entry == COUNT_BITS'(entry + 1)) begin
        last_flags[entry] <= 1'b0;
      end
      if (commit && write_entry == COUNT_BITS'(entry)) begin
        last_flags[entry] <= out_quad == 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_row <= 2'd0;
      out_head <= 2'd0;
      out_quad <= 4'd0;
    end else if (gate_pipe[GATE_LAT-1]) begin
      out_head <= out_head + 2'd1;
      if (out_head == 2'd3) begin
        out_row <= out_row + 2'd1;
        if (out_row == 2'd3) begin
          out_quad <= out_quad + 4'd1;
        end
      end
    end
  end

  // send beats from the head of the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      tok_out_valid <= 1'b0;
    end else begin
      tok_out_valid <= count_next != '0;
    end
  end

  assign tok_out_data = beats[0];
  assign tok_out_last = last_flags[0];

  // return a credit per round of beats
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_number <= 5'd0;
      round_beat <= '0;
      gate_free <= 1'b0;
    end else begin
      gate_free <= send && (round_beat == $bits(round_beat)'(ROUND_BEATS - 1) || beat_number == 5'd31);
      if (send) begin
        beat_number <= beat_number + 5'd1;
        if (round_beat == $bits(round_beat)'(ROUND_BEATS - 1) || beat_number == 5'd31) begin
          round_beat <= '0;
        end else begin
          round_beat <= round_beat + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= tok_out_valid && tok_out_ready && tok_out_last;
    end
  end

  // check row order and spacing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!res_valid || res_row == row);
      assert (!(res_valid && head != 2'd0));
    end
  end

endmodule
