// x and z buffer

module ssm_xz_buffer
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        alloc,
  input  logic [5:0]  alloc_base,
  input  logic [63:0] alloc_z,
  output logic        room,
  input  logic        x_valid,
  input  logic [15:0] x_value,
  output logic [1:0]  write_pass,
  output logic [5:0]  write_count,
  input  logic        gate_read,
  input  logic [7:0]  gate_addr,
  input  logic        disc_read,
  input  logic [7:0]  disc_addr,
  output logic        disc_grant,
  output logic [31:0] rdata,
  input  logic        mbist_mode,
  input  bist_op_t    bist,
  output logic        bist_fail
);

  // Two entries at one lane, four at two and three lanes, where the gate's
  // rounds come faster and hold the shared SiLU longer.
  localparam int DEPTH = (LANES == 1) ? 2 : 4;

  logic [DEPTH-1:0][5:0]       base;
  logic [DEPTH-1:0][3:0][15:0] z_values;
  logic [DEPTH-1:0][3:0][15:0] x_values;
  logic [DEPTH-1:0][2:0]       filled;
  logic [1:0]                  alloc_pointer;
  logic [1:0]                  fill_pointer;
  logic [1:0]                  write_pointer;
  logic [2:0]                  count;
  logic [1:0]                  write_element;
  logic                        write_ready;
  logic                        write_grant;
  logic                        entry_done;
  logic                        ce;
  logic                        we;
  logic [7:0]                  addr;
  logic [31:0]                 wdata;

  // step a pointer around the entries
  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return pointer == 2'(DEPTH - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  // hold each x beat until its four x values are written
  // The z values arrive with the beat and the x values about 40 cycles later, so a beat
  // keeps an entry from its start until its last word is written. At one lane two entries
  // let x groups start about every 20 cycles, which the gate's round of 256 cycles hides,
  // and delay the last quad of a packet by about 10 cycles against three entries. At two
  // and three lanes the convolution bounds resident passes, and four entries let x groups
  // start every 16 cycles.
  assign room = count != 3'(DEPTH);
  assign write_ready = {1'b0, write_element} < filled[write_pointer];
  assign write_grant = write_ready && !gate_read;
  assign entry_done = write_grant && write_element == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 2'd0;
      fill_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      write_element <= 2'd0;
      filled <= '0;
      write_pass <= 2'd0;
      write_count <= 6'd0;
    end else begin
      count <= count + {2'd0, alloc} - {2'd0, entry_done};
      if (alloc) begin
        alloc_pointer <= advance(alloc_pointer);
      end
      if (x_valid) begin
        filled[fill_pointer] <= filled[fill_pointer] + 3'd1;
        if (filled[fill_pointer] == 3'd3) begin
          fill_pointer <= advance(fill_pointer);
        end
      end
      if (write_grant) begin
        write_element <= write_element + 2'd1;
      end
      if (entry_done) begin
        filled[write_pointer] <= 3'd0;
        write_pointer <= advance(write_pointer);
        write_count <= write_count + 6'd1;
        if (write_count == 6'd63) begin
          write_pass <= write_pass + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      base[alloc_pointer] <= alloc_base;
      z_values[alloc_pointer] <= alloc_z;
    end
    if (x_valid) begin
      x_values[fill_pointer][filled[fill_pointer][1:0]] <= x_value;
    end
  end

  // share the port
  // The gate reads first because its results arrive at a fixed rate and cannot wait. Entry
  // writes come next, and the step*x reads take the cycles left over.
  assign disc_grant = disc_read && !gate_read && !write_ready;

  always_comb begin
    ce = gate_read || write_ready || disc_read;
    we = 1'b0;
    addr = disc_addr;
    wdata = {x_values[write_pointer][write_element], z_values[write_pointer][write_element]};
    if (gate_read) begin
      addr = gate_addr;
    end else if (write_ready) begin
      we = 1'b1;
      addr = {base[write_pointer][5:2], write_element, base[write_pointer][1:0]};
    end
  end

  ssm_sram_256x32 u_xz_ram (
    .clk(clk),
    .rst(rst),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // check entry use
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!alloc || count != 3'(DEPTH));
      assert (!x_valid || count != 3'd0);
    end
  end

endmodule
