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

  // arm the fault hook when +ram_fault names part of this instance path
  initial begin
    stuck_bit5 = 1'b0;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      $sformat(path, "%m");
      text_length = 0;
      for (i = 0; i < 128; i = i + 1)
        if (fault_text[8*i +: 8] != 8'd0)
          text_length = i + 1;
      for (i = 0; i + text_length <= 256; i = i + 1) begin
        if (text_length > 0 && path[8*i +: 8] != 8'd0) begin
          j = 0;
          while (j < text_length && path[8*(i+j) +: 8] == fault_text[8*j +: 8])
            j = j + 1;
          if (j == text_length)
            stuck_bit5 = 1'b1;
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
