Partition-route-21: the corner-buffer rule through routing
==========================================================

What was run
------------

The partition was routed with the corner-buffer rule of 71e0da8 for the
first time. Its synthesis, floorplan, grid, placement, tree and global
route are trial partition-route-21c's (run in a worktree on 782ee24 with
the rule; its channel procedures differ from 71e0da8's only in comments and
in where ``crowding_pins`` is set, 12 in both): those databases were copied
into the build folder, their content stamps written for the committed
files, and ``make partition-route`` and ``make partition-gds`` ran the route
stage, the ECO stage (b432021's), the swap stage with the new slew swaps
(8475840) and the final stage, at 6 threads. Figures are from the stages'
summaries, logs and reports, read in this session.

Stage times: detailed route 3,226 s (peak 30.6 GB), ECO 3,872 s (peak
33.4 GB), swaps 395 s, final 251 s. The placement stages ran before the
channel procedures were sped up (``partition_lift_speed.rst``).

Route stage (six passes)
------------------------

Markers after each pass: 27,810, 6,424, 5,321, 880, 368, 165
(partition-route-20: 28,299, 7,254, 6,145, 1,765, 1,016, 849). 87 of the
165 lie in the old crowded spot (x = 25 to 55 um, y = 210 to 245 um; 539 on
route-20), and 46 at x = 160 to 180 um, y = 220 to 240 um, over the fourth
channel's mouth (97 on route-20). Extracted: setup -0.080 ns at SS (TNS
-1.28 ns), hold -0.065 ns (input ports); route-20 read -0.083 ns and
-0.055 ns.

ECO stage (twelve passes)
-------------------------

The electrical repair found 343 slew and 2 capacitance misses on the route
stage's parasitics and inserted 421 buffers in 343 nets; 8 output ports got
their buffers and hold repair 72 buffers (RSZ-0064: not every hold check
within margin). 508 cells were added, moved or resized and 61,816 nets
routed again: 28,199, 6,238, 4,924, 668, 355, 235, 193, 154, 145, 135, 92,
41 markers. 6 of the 41 stand in the old crowded spot (243 of 275 on
route-20); 30 are shorts, 8 spacing.

Extracted after the ECO, setup read -0.386 ns at SS (TNS -3.22 ns) and 141
pins broke the slew limit (route-20: -0.165 ns, 68). The worst path runs
from ``g_row[4].u_row.read_data[30]_reg`` up the fourth channel's read bus
into ``u_assembler.g_decode[0].u_decode.data_q[30]_reg``. On it,
``wire9097``, a BUFx3 that the ECO's repair put at (163.8, 135.8) um in the
channel, drives 73.9 fF to ``wire1386`` at (178.8, 222.2) um, about 100 um
away: 1.50 ns of slew and 503 ps of wire delay. The new route took that net
round the congested mouth of the fourth channel. This is the same failure as
route-20's ``wire9006`` (68 fF), larger: the ECO's repair works on the route
stage's parasitics, and its new nets are routed afresh afterwards.

Swap stage
----------

484 LVT and 9 SLVT swaps for setup took the extracted layout from -0.386 ns
to -0.051 ns (TNS -0.051 ns: that one endpoint). The new slew swaps then
gave 102 drivers LVT and 94 drivers SLVT; of the 141 slew misses after the
ECO, 108 were left after the setup swaps and the LVT round and 102 after
the SLVT round; setup and hold did not move in the slew rounds. Hold stays
at -0.064 ns on the input ports.

Final stage
-----------

-0.051 ns at SS, TNS -0.051 ns, hold -0.064 ns, 52.0% before fill;
96,428 router patches in the DEF. GDS written (144 cells).

What it decided
---------------

- The corner-buffer rule clears the crowded spot through routing: 41 router
  markers after the ECO against 275, 6 of them in the spot against 243.
- The ECO stage's repair, made on the route stage's parasitics, still
  leaves new long nets once every net is routed again; here one of them
  sets the partition's worst path. A second repair on the ECO's own
  extraction, with a route of only the changed nets, is the next step; it
  was not tried in this session.
