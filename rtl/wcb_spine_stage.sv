// One pipeline register of a spine bus.
module wcb_spine_stage #(
  parameter int CONTROL_BITS = 1,
  parameter int DATA_BITS    = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CONTROL_BITS-1:0] control_in,
  input  logic [DATA_BITS-1:0]    data_in,
  output logic [CONTROL_BITS-1:0] control_out,
  output logic [DATA_BITS-1:0]    data_out
);

  // VALID AND STROBE BITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      control_out <= '0;
    else
      control_out <= control_in;
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
