// Check byte of one 64-bit lane in the extended (72,64) Hamming code.
module wcb_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // CODE POSITIONS
  // Data bits take the code positions 3 to 71 that are not powers of two, in
  // order. Check bit c covers every data bit whose position has bit c set.
  function automatic logic [63:0] cover_mask(input int check_index);
    logic [63:0] mask;
    int          index;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = ((position >> check_index) & 1) == 1;
        index++;
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] COVER0 = cover_mask(0);
  localparam logic [63:0] COVER1 = cover_mask(1);
  localparam logic [63:0] COVER2 = cover_mask(2);
  localparam logic [63:0] COVER3 = cover_mask(3);
  localparam logic [63:0] COVER4 = cover_mask(4);
  localparam logic [63:0] COVER5 = cover_mask(5);
  localparam logic [63:0] COVER6 = cover_mask(6);

  // HAMMING BITS
  assign check[0] = ^(data & COVER0);
  assign check[1] = ^(data & COVER1);
  assign check[2] = ^(data & COVER2);
  assign check[3] = ^(data & COVER3);
  assign check[4] = ^(data & COVER4);
  assign check[5] = ^(data & COVER5);
  assign check[6] = ^(data & COVER6);

  // Overall parity over data and Hamming bits
  assign check[7] = ^{data, check[6:0]};

endmodule
