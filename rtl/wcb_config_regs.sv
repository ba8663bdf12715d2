// Write-only configuration registers: flush and ECC error injection.
module wcb_config_regs
  import wcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // WRITE FROM THE ROUTER
  input  logic                   write_valid,
  input  logic [7:0]             address,
  input  logic [INJECT_BITS-1:0] data,
  input  logic                   flush_allowed,
  output logic                   write_taken,

  // EFFECTS IN STREAM ORDER
  output logic                   flush,
  input  logic                   beat_sent,
  output logic [INJECT_BITS-1:0] inject
);

  localparam logic [7:0] ADDRESS_FLUSH  = 8'h00;
  localparam logic [7:0] ADDRESS_INJECT = 8'h01;

  logic       inject_write;
  logic [1:0] inject_mode;
  logic [7:0] inject_bit;

  // WRITE DECODE
  assign write_taken  = write_valid & ((address != ADDRESS_FLUSH) | flush_allowed);
  assign flush        = write_taken & (address == ADDRESS_FLUSH);
  assign inject_write = write_taken & (address == ADDRESS_INJECT);

  // PENDING INJECTION
  // Modes 0 and 3 are stored as 0, which cancels a pending injection.
  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_mode <= 2'd0;
    else if (inject_write)
      inject_mode <= (data[1] ^ data[0]) ? data[1:0] : 2'd0;
    else if (beat_sent)
      inject_mode <= 2'd0;
  end

  always_ff @(posedge clk) begin
    if (inject_write)
      inject_bit <= data[9:2];
  end

  assign inject = {inject_bit, inject_mode};

endmodule
