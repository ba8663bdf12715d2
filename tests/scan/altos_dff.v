// Two-state stand-in for the kit's altos_dff flop primitive in Verilator runs.
// In Verilator 5.046 that primitive's edge rows act while the clock is high,
// so data passes a whole chain of flops in one cycle. In two states the
// primitive's table reduces to the rising-edge rows below; its notifier and
// clock check inputs never change in a run without timing checks.
module altos_dff (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;

  always @(posedge clk)
    q <= d;

endmodule
