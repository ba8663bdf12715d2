// Fold of a page tag onto a partition number, shared by the router and the drain arbiter.
module wcb_page_fold
  import wcb_pkg::*;
(
  input  logic [TAG_BITS-1:0] tag,
  output logic [2:0]          fold
);

  assign fold = tag[2:0] ^ tag[5:3] ^ tag[8:6] ^ tag[11:9] ^ tag[14:12]
              ^ tag[17:15] ^ tag[20:18] ^ tag[23:21] ^ {2'b00, tag[24]};

endmodule
