// Merge slice of the egress bus at one partition's drop.

// Synthesis keeps every slice a module, so that it stays one two-input OR per
// bit beside its partition and never joins the slices next to it.
(* keep_hierarchy *)
module wcb_egress_mux
  import wcb_pkg::*;
#(
  parameter int BUS_BITS = 4 + EGR_DESC_BITS + BEAT_BITS
) (
  input  logic [BUS_BITS-1:0] bus_in,
  input  logic [BUS_BITS-1:0] partition_in,
  output logic [BUS_BITS-1:0] bus_out
);

  // A partition drives zeros in every cycle without a beat
  assign bus_out = bus_in | partition_in;

endmodule
