module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input  [5:0]      raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input  [5:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in
);

  reg [63:0] memory [0:63];
  integer row;

  // A read on the edge that writes the same row returns the old data, and the
  // read data holds until the next enabled read. Enables and mask are active high.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // an unknown enable or address corrupts the whole array
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (row = 0; row < 64; row = row + 1)
        memory[row] <= {64{1'bx}};
  end

endmodule
