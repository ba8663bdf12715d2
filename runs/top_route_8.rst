Top-route-8: the top from views of partition-route-21's final database to GDS
=============================================================================

``make top-gds`` at 015aeee's top flow (the placement stage's second
electrical repair of 8ad8ff2 and the slew swaps of ebd3bd3), with the
partition's views written from partition-route-21's ``9_final.odb``, one
corner a session. The stages to global route ran in the last session; this
one ran the detailed route, ECO, swaps and final stage on the same
databases. Figures are from the stages' summaries, reports and logs, read
in this session.

The make was stopped after the final stage: the top's GDS rule depends on
the partition's GDS, and with the clock tree change of 78294cd committed
meanwhile, make began to build the partition again from its tree stage
(in the main build folder, six minutes in). The partition's tree database
of partition-route-21 was put back from a copy, with its stamp, and the
top's GDS was streamed by the rule's own command without make. Lesson
kept: a level's make must not run while the flow of a level that it
depends on is being committed.

Stage times at 4 threads (the routes at 8), beside the partition's
clock-gate trials at 6: global placement 202 s, detailed placement 403 s,
tree 579 s, global route 1,350 s, detailed route 3,394 s, ECO 4,331 s,
swaps 536 s, final 782 s. Synthesis (26,925 cells) was reused.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ns)
     - TNS (ns)
     - hold at FF (ns)
     - notes
   * - detailed placement
     - -0.048
     - -0.209
     - not timed
     - inside the trial bound of -0.059 ns (top-route-7: -0.070)
   * - tree
     - -0.037
     - -0.187
     - +0.001
     -
   * - global route
     - -0.070
     - -4.52
     - 0.000
     - no overflow; worst ``merged_in[1407]_reg`` into ``merged_in[489]_reg``
   * - detailed route, extracted
     - -0.266
     - -45.7
     - -0.010
     - five passes: 11,597, 1,775, 926, 28, 8 markers
   * - ECO, extracted
     - -0.251
     - -64.7
     - -0.003
     - 1,971 cells added, moved or resized (19 input ports buffered); slew
       and capacitance violations 1,445 to 119; all signal nets routed
       again: 12,914, 1,944, 1,024, 45, 14 markers
   * - swaps
     - +0.005
     - 0.000
     - -0.003
     - 5,148 cells to LVT and 180 to SLVT for setup, 3 drivers for slew;
       113 slew pins left
   * - final, extracted
     - +0.005
     - 0.000
     - -0.003
     - 111,639 router patches in the DEF; 97.3% with fill

Against top-route-7 (on partition-route-20's views): setup after the
swaps +0.005 ns (-0.004), with 5,331 swaps instead of 6,452; the worst
path after the ECO is again on the egress merge (``merged_in[1348]_reg``
into ``merged_in[430]_reg``), and the gap between the global route's
estimate and the extracted route is again about 190 ps, not traced. Hold
after the ECO reads -0.003 ns at FF on the extracted layout (+0.001 ns in
top-route-7), on the arbiter's FIFO (``u_arbiter.fifo_entry[1][298]_reg``
into ``u_arbiter.fifo_entry[2][32]_reg``); the ECO's hold repair worked on
the route stage's parasitics with an 8 ps margin. The ECO's reroute left
14 markers (8 in top-route-7): 9 metal spacing and 2 end-of-line markers
against VSS, and 3 shorts (VSS to ``net7289``, ``_05080_`` to
``_05100_``, and ``g_part[3].egr_data[235]`` to ``merged_in[1138]``).
