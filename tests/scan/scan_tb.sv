// Scan shift through the eight chains of the wcb_partition netlist.
`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 16384;
  localparam int  MARGIN      = 64;   // pattern bits beyond the longest chain
  localparam real HALF_PERIOD = 5.0;  // 100 MHz shift clock

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Functional inputs are left open, so the shift path must not depend on them.
  wcb_partition dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #HALF_PERIOD clk = !clk;

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int longest = 0;
  int cycles;

  // PATTERN AND SAMPLES
  // sample[j] is scan_out after j edges and pattern[j] is the scan_in word
  // taken by the first flops at edge j + 1.
  bit   [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] sample  [MAX_CYCLES];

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
    cycles = 2 * longest + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (int j = 0; j < cycles; j++)
      pattern[j] = $random(seed);

    // SHIFT
    scan_in = pattern[0];
    for (int j = 0; j < cycles; j++) begin
      @(posedge clk);
      sample[j] = scan_out;
      @(negedge clk);
      scan_in = pattern[j + 1];
    end

    // COMPARE
    // Every flop starts unknown, so the first known sample gives the length.
    // Icarus gets $isunknown wrong on a bit-select of an array word, so the bit is
    // compared with 0 and 1 instead.
    // Each SDFH flop has only QN, so a chain of odd length inverts the data.
    for (int c = 0; c < CHAINS; c++) begin
      length = -1;
      mismatches = 0;
      first_mismatch = -1;
      for (int j = 0; j < cycles && length < 0; j++)
        if (sample[j][c] === 1'b0 || sample[j][c] === 1'b1)
          length = j;
      if (length < 0) begin
        $display("SCAN chain %0d broken: scan_out stays unknown for %0d cycles (flow length %0d)",
                 c, cycles, expected[c]);
        failures++;
        continue;
      end
      for (int j = length; j < cycles; j++) begin
        if (sample[j][c] !== (pattern[j - length][c] ^ length[0])) begin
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
