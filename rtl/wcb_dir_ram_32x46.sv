// One directory table: a fakeregfile_32x46 with one read and one write port.
module wcb_dir_ram_32x46 (
  input  logic        clk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  // Whole-word writes only
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
