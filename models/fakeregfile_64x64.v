// fakeregfile_64x64 simulation model

module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0]   mem [0:63];
  reg          stuck_bit5;
  reg [1023:0] fault_text;
  reg [2047:0] path;
  integer      text_length;
  integer      i;
  integer      j;
  integer      k;
  integer      part_end;
  reg          found;

  // Arm the fault hook when every comma-separated part of +ram_fault occurs
  // in this instance path. Parts rather than one string let the same run
  // find the macro in a flattened netlist, whose instance names differ.
  initial begin
    stuck_bit5 = 1'b0;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      $sformat(path, "%m");
      text_length = 0;
      for (i = 0; i < 128; i = i + 1)
        if (fault_text[8*i +: 8] != 8'd0)
          text_length = i + 1;
      stuck_bit5 = (text_length > 0);
      part_end = text_length;
      for (k = text_length; k >= 0; k = k - 1) begin
        if (k == 0 || fault_text[8*(k-1) +: 8] == ",") begin
          found = 1'b0;
          for (i = 0; i + (part_end - k) <= 256; i = i + 1) begin
            if (part_end > k && path[8*i +: 8] != 8'd0) begin
              j = 0;
              while (j < part_end - k && path[8*(i+j) +: 8] == fault_text[8*(k+j) +: 8])
                j = j + 1;
              if (j == part_end - k)
                found = 1'b1;
            end
          end
          if (!found)
            stuck_bit5 = 1'b0;
          part_end = k - 1;
        end
      end
      if (stuck_bit5)
        $display("%m: ram_fault armed, bit 5 at address 17 stuck at 1");
    end
  end

  // write the bits whose mask bit is high
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // read, old data on a write to the same address at the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (stuck_bit5 && raddr_in == 17)
        rdata_out[5] <= 1'b1;
    end
  end

endmodule
