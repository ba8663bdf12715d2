// Syndrome and correction of one 64-bit lane, with a register between them.
module wcb_ecc_decode (
  input  logic        clk,
  input  logic [63:0] read_data,
  input  logic [7:0]  read_check,
  output logic [63:0] data,
  output logic        double_error
);

  // CODE POSITIONS
  function automatic logic [64*7-1:0] data_positions();
    logic [64*7-1:0] table_out;
    int               index;
    table_out = '0;
    index     = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_out[7 * index +: 7] = 7'(position);
        index++;
      end
    end
    return table_out;
  endfunction

  localparam logic [64*7-1:0] POSITION = data_positions();

  // SYNDROME
  // The overall parity is taken over the read word directly, which is
  // shallower than going through the recomputed parity bit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  syndrome;
  logic        parity_error;

  wcb_ecc_encode u_encode (
    .data  (read_data),
    .check (recomputed)
  );

  assign syndrome     = recomputed[6:0] ^ read_check[6:0];
  assign parity_error = ^{read_data, read_check};

  logic [63:0] data_q;
  logic [6:0]  syndrome_q;
  logic        parity_error_q;

  always_ff @(posedge clk) begin
    data_q         <= read_data;
    syndrome_q     <= syndrome;
    parity_error_q <= parity_error;
  end

  // CORRECTION
  // An odd parity error with a syndrome outside the code is three or more
  // flips, so it is reported with the double errors.
  logic [63:0] flip;

  always_comb begin
    for (int index = 0; index < 64; index++)
      flip[index] = parity_error_q && (syndrome_q == POSITION[7 * index +: 7]);
  end

  assign data         = data_q ^ flip;
  assign double_error = (!parity_error_q && (syndrome_q != '0))
                     || (parity_error_q && (syndrome_q > 7'd71));

endmodule
