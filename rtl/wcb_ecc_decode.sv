// Syndrome and correction of one 64-bit lane, behind a register on the read word.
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

  // READ WORD REGISTER
  // The word is registered as it arrives from the row mux, and the syndrome
  // and the correction both follow in the next cycle, because the mux
  // gathers the word from channels up to 300 um apart and left no time for
  // the syndrome behind it.
  logic [63:0] data_q;
  logic [7:0]  check_q;

  always_ff @(posedge clk) begin
    data_q  <= read_data;
    check_q <= read_check;
  end

  // SYNDROME
  // The overall parity is taken over the read word directly, which is
  // shallower than going through the recomputed parity bit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  syndrome;
  logic        parity_error;

  wcb_ecc_encode u_encode (
    .data  (data_q),
    .check (recomputed)
  );

  assign syndrome     = recomputed[6:0] ^ check_q[6:0];
  assign parity_error = ^{data_q, check_q};

  // CORRECTION
  // An odd parity error with a syndrome outside the code is three or more
  // flips, so it is reported with the double errors.
  logic [63:0] flip;

  always_comb begin
    for (int index = 0; index < 64; index++)
      flip[index] = parity_error && (syndrome == POSITION[7 * index +: 7]);
  end

  assign data         = data_q ^ flip;
  assign double_error = (!parity_error && (syndrome != '0))
                     || (parity_error && (syndrome > 7'd71));

endmodule
