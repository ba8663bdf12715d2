// Simulation model of fakeram7_256x32 with a plain write.
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [31:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [31:0] mem [0:255];

  // A write returns the old word; rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
