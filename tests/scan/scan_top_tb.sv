// Scan shift through the eight chains of the beckum_wcb netlist, partitions included.
`timescale 1ns/1ps

module scan_top_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 65536;
  localparam int  MARGIN      = 64;   // cycles beyond the longest chain in each phase
  localparam real HALF_PERIOD = 5.0;  // 100 MHz shift clock

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Functional inputs change at random every cycle, so the shift path must
  // not depend on them.
  logic         drain_valid = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic         out_ready = 1'b0;
  logic [255:0] in_data = '0;
  logic [63:0]  in_desc = '0;

  beckum_wcb dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .drain_valid (drain_valid),
    .drain_ready (),
    .in_valid    (in_valid),
    .in_ready    (),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_desc     (in_desc),
    .out_valid   (),
    .out_ready   (out_ready),
    .out_first   (),
    .out_last    (),
    .out_err     (),
    .out_data    (),
    .out_desc    ()
  );

  always #HALF_PERIOD clk = !clk;

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int longest = 0;
  int flush;
  int cycles;

  // PATTERN AND SAMPLES
  // sample[j] is scan_out after j edges and pattern[j] is the scan_in word
  // taken by the first flops at edge j + 1. The pattern is zero for the
  // flush, then a one on every chain as a marker, then random.
  bit [CHAINS-1:0] pattern [MAX_CYCLES];
  bit [CHAINS-1:0] sample  [MAX_CYCLES];

  int failures = 0;
  int length;
  int mismatches;
  int first_mismatch;
  int length_arg;
  int seed = 32'h5ca9;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length_arg)) begin
        $display("SCAN FAIL: no expected length for chain %0d", c);
        $finish;
      end
      expected[c] = length_arg;
      if (expected[c] > longest)
        longest = expected[c];
    end
    flush = longest + MARGIN;
    cycles = 2 * flush;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (int j = 0; j < cycles; j++)
      pattern[j] = (j < flush) ? '0 : (j == flush) ? '1 : CHAINS'($random(seed));

    // SHIFT
    for (int j = 0; j < cycles; j++) begin
      scan_in = pattern[j];
      drain_valid = 1'($urandom);
      in_valid = 1'($urandom);
      in_last = 1'($urandom);
      out_ready = 1'($urandom);
      for (int word = 0; word < 8; word++)
        in_data[32 * word +: 32] = $urandom;
      in_desc = {$urandom, $urandom};
      #1;
      sample[j] = scan_out;
      @(posedge clk);
      @(negedge clk);
    end

    // COMPARE
    // The simulation is two-state and every flop starts at a random value, so
    // the length is where the marker leaves the flushed chain. Each SDFH flop
    // has only QN, so a chain of odd length inverts the data.
    for (int c = 0; c < CHAINS; c++) begin
      length = -1;
      mismatches = 0;
      first_mismatch = -1;
      for (int j = flush; j < cycles && length < 0; j++)
        if (sample[j][c] != sample[flush - 1][c])
          length = j - flush;
      if (length < 0) begin
        $display("SCAN chain %0d broken: scan_out holds %0d for %0d cycles after the flush (flow length %0d)",
                 c, sample[flush - 1][c], cycles - flush, expected[c]);
        failures++;
        continue;
      end
      for (int j = length; j < cycles; j++) begin
        if (sample[j][c] != (pattern[j - length][c] ^ length[0])) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = j - length;
        end
      end
      $display("SCAN chain %0d length %0d (flow %0d), %0d bits compared, %0d mismatches",
               c, length, expected[c], cycles - length, mismatches);
      if (mismatches != 0)
        $display("SCAN chain %0d first mismatch at pattern bit %0d", c, first_mismatch);
      if (length != expected[c] || mismatches != 0)
        failures++;
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
