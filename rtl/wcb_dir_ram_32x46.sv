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

  // Each port's clock runs only for an access. The macro draws its full
  // clock power on every edge (4.7 mW per table at 850 MHz), and the tables
  // are accessed about once per sector. The gates need no test enable,
  // because the tables are in no scan chain.
  logic read_clk;
  logic write_clk;

  wcb_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (ren),
    .scan_en   (1'b0),
    .gated_clk (read_clk)
  );

  wcb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wen),
    .scan_en   (1'b0),
    .gated_clk (write_clk)
  );

  // Whole-word writes only
  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
