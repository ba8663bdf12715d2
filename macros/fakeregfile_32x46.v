// Simulation model of fakeregfile_32x46 with a plain masked write.
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the address written on the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
