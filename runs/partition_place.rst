Partition placement, first run
==============================

The first synthesis of the partition at the SS corner gave 43,768 cells and
11,974 flops, against the plan's 25,000 and 6,300. The 16-beat read-ahead
buffer (4,176 flops) and the row-local registers of the eight rows (5,016
flops) make most of the difference. We sized the core from the synthesized
cell area counted as scan flops (7,271 um2) plus taps and the 25,485 um2 of
macros, for 54% utilization: 234.6 x 260.6 um. The macro columns stand flush
with the core edges and back to back, so the logic channels are 25.2 um wide
rather than the plan's 17 um.

Lines from the stage reports::

   4_gpl  wns_ns -0.134  tns_ns -0.978
   5_dpl  wns_ns -0.003  tns_ns -0.004  utilization_pct 54.3

The only endpoints that miss after repair are four ``egr_data`` output ports,
the worst at -3.3 ps, on a flop, inverter, buffer and pin path inside the
0.2 ns output budget. The inverter is there because ASAP7's scan flops have
only an inverted output. The worst register-to-register path is +71 ps, in
the ECC decode parity of the read path, and the directory loop has +192 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - WNS (ns)
     - -0.134
     - -0.003
   * - TNS (ns)
     - -0.978
     - -0.004
   * - utilization
     - 54.0%
     - 54.3%

The placed database passes the floorplan check (utilization, keep-outs,
orientations, pin order, eight chains of 1,496 to 1,497 flops, layers M1 to
M5), and the early sign-off run passes lock, placement, sdc, constrained and
exceptions. Not done in this run: the clock tree, hold, global routing and
congestion. The 627 pins west of ``clk`` stand about 0.18 um apart on M5, and
their routability is untested.

Second run
----------

After the drain and mutant-flow changes to the page assembler and the
directory (commit 7a33745) the flow was run again from synthesis. The
``egr_data`` ports now meet their budget and the stage report reads::

   5_dpl  wns_ns 0.000  tns_ns 0.000  instances 53241  utilization_pct 54.3
   worst slack max 0.413 (at the ss corner, reg to reg)

The 53,241 instances hold 11,974 scan flops, 4,106 repair buffers and
7,986 tap cells.
