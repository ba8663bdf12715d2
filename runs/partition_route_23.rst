Partition-route-23: the RTL with the read-ahead, reset and eviction repairs
==========================================================================

What was run
------------

``make partition-gds THREADS=8`` in a new build folder, from synthesis, on
the RTL of 83e7d46 (the read-ahead hold, reset-edge port and eviction
repairs) with the flow of 0039cd3: the clock gate rule, the split stage
routing the whole design again on its guides (cdfef44), and the ECO and
split stages' detailed routes at 8 threads. The scripts pin their own thread
counts, so THREADS only sets the count that each session starts with. Beside
the route stage ran the testbench and check work of the same commits and a
CI dry run, which slowed its first two passes.

Stage times: synthesis 60 s, floorplan 21 s, grid 111 s, global placement
93 s, detailed placement 315 s, tree 1,165 s, global route 1,781 s, route
8,227 s (peak 29.8 GB), ECO 7,609 s (peak 33.4 GB). The split stage
started at the end of the first session and was stopped with it. In the
next session the same build folder was there, and ``make partition-gds
THREADS=8`` ran the split stage from the ECO database again: split 7,712 s
(peak 34.3 GB; the full reroute took 1 h 55 min), swaps 977 s, final
646 s, then the GDS. The top's placement, tree, global route and detailed
route ran beside it (top-route-9).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ns)
     - TNS (ns)
     - hold (ns)
     - router
   * - synthesis
     - 
     - 
     - 
     - 47,538 cells (47,427 on route-21), 11,958 flops
   * - detailed placement
     - -0.092
     - -0.927
     - not timed
     - 50.9% utilization
   * - tree
     - -0.019
     - -0.468
     - 3,815 hold buffers
     - 51.8%
   * - global route, after repair
     - -0.005
     - -0.008
     - -0.054
     - 24 overflowing gcells (7 on route-22), 52.0%
   * - route, extracted
     - -0.050
     - -4.42
     - -0.090
     - six passes: 21,142, 6,505, 5,540, 1,188, 734, 374 markers; 384
       in the report (161 on route-22)
   * - ECO, extracted
     - -0.180
     - -3.28
     - -0.086
     - twelve passes of the full reroute: 21,186, 6,337, 5,132, 874, 480,
       329, 268, 240, 229, 196, 145, 58 markers; 69 in the report (9 on
       route-22); 140 slew and capacitance misses (144)
   * - split, extracted
     - -0.075
     - -2.80
     - -0.086
     - 142 buffers on 107 nets; twelve passes of the full reroute: 27,308,
       6,498, 5,238, 834, 454, 321, 278, 250, 241, 167, 113, 109 markers;
       109 in the report; 23 slew misses
   * - swaps, extracted
     - -0.007
     - -0.017
     - -0.086
     - 483 cells to LVT and 107 to SLVT for setup, 21 drivers for slew; 8
       slew misses
   * - final, extracted
     - -0.007
     - -0.017
     - -0.086
     - the flow's own report: the worst paths are output ports
       (``egr_data[3]_reg`` to ``egr_data[3]``) against the budget

- Placement reads 50 ps worse than route-21's placement (-0.043 ns) on
  paths from the reset pin register (``rst_n_q_reg``) through the egress
  pop enable, which fans out to every egress data register
  (``egr_first_reg``, ``egr_data[184]_reg``). These paths are older than
  the repairs (``pop`` has always held ``!reset``). The tree stage's repair
  took them to -0.019 ns.
- The 24 overflowing gcells and 371 of the route stage's 384 markers stand
  at the mouths of the first and third channels in the band (x = 40 to
  60 um and 160 to 180 um, y = 220 to 240 um), as on route-22 (105 and 54
  there). By kind: 185 end-of-line keep-out, 80 shorts, 42 metal spacing,
  41 end-of-line spacing, 18 cut spacing.
- The ECO's repair added 437 cells (8 output port buffers, hold buffers)
  and the full reroute left 69 markers, 61 of them at the third channel's
  mouth (x = 160 to 180 um, y = 220 to 240 um): 24 end-of-line keep-out,
  19 shorts, 11 rechecks, 7 cut spacing.
- The ECO's extraction reads -0.180 ns on the reset pin register's fanout
  into the row clock gates' enables (``rst_n_q_reg`` through
  ``wire9147`` into ``g_row[0].u_row.u_gate.u_icg/ENA``): ``wire9147``, a
  buffer of the ECO's repair, drives 52 fF, and its net's new route takes
  205 ps of wire to ``fanout_tree_45_l0_3/A`` (620 ps of slew). That is the
  case that the split stage answers, as on route-21 and route-22.
- ``tests/scan/run.sh`` on the placed database (``5_dpl.odb``) shifted
  through all eight chains (1,494 and 1,495 flops, 3,054 shift cycles):
  SCAN PASS.

- The split stage put 142 buffers on 107 nets (FLW-0842) and routed the
  whole design again on its guides. The ECO's worst path, through
  ``wire9147``, is gone: the split database reads -0.075 ns, and the swap
  stage took it to -0.007 ns with 590 setup swaps. Slew misses fell from
  140 after the ECO to 23 after the split and 8 after the swaps.
- The reroute converged to 109 markers, all at the first and third
  channels' mouths in the band (53 in each 20 um window at x = 40 and
  160 um, y = 220 um, and 3 just below): 51 end-of-line keep-out, 24
  shorts, 14 metal spacing, 11 end-of-line spacing, 8 cut spacing, 1 cut
  short. A count of cell area and cell pins by 10 um bins on the split
  database (an OpenROAD probe run by hand, not kept in the tree) shows why:
  the band's lowest 10 um of rows over those mouths hold 54% to 72% cell
  area and 2,100 to 2,550 pins per bin, against about 43% and 1,700 in the
  rest of the band. The cells there are the channels' read and write
  buffers and fanout trees: AO21x1, scan flops, XNOR2x2 and BUFx2 to BUFx4
  lead the count.

Sign-off: partition-signoff-8
-----------------------------

``signoff run signoff/wcb_partition.toml --record -j 4`` on this run's
final database and GDS (3ae946a's configuration), beside the top's
detailed route; 2 h 10 min. Verdict SIGNOFF FAIL: 21 checks pass; failed:
gatesim, drc and slack; open: routing, lvs and electrical.

- Setup meets at every corner in both modes: the pending row for
  partition-signoff-7's read-bus miss now fails as empty and was removed.
- Hold: the input ports miss by 0.064 ns at SS, 0.045 ns at TT and
  0.036 ns at FF (``ing_data[29]`` into ``data_q[29]_reg``, 316 endpoints),
  in func and in shift. The pending rows had named only func's items, so
  shift's failed; shift has the same paths and cause, and now has its rows.
- Slew: 8 pins at SS, 2 at TT, 1 at FF (102, 84 and 74 in
  partition-signoff-7). The worst are the directory tables' four clock
  gate outputs at SS (0.386 to 0.390 ns).
- Routing: the router's 109 markers, 23 shorts by net; LVS 21 shorts; the
  deck on 140 of 700 windows: 12 markers in five rules (M4.AUX.3, M4.S.1,
  M4.S.2, M5.S.2, V4.S.1-2-3), all at the two mouths. The pending rows
  carry the new figures and four new drc rule rows.
- IR, power, grid, macros, crossings, placement, equivalence and the RTL
  comparison, clocks, constraints, bench, coverage and mutants (2 control
  survivors, as in the notes) pass.
- Gate-level simulation failed all 24 items: in the first random start
  (seed 1) of every test, on the synthesized and the final netlist, the
  top's single-driver assertion fired at 2 ns, before the reset had
  reached any zone. Seeds 2 and 3 and the all-ones start passed. The
  assertion's enable count had started at two with every zone copy high,
  both power-up values, so the check judged partitions' power-up outputs.
  The units' own checks wait for a reset from registers that start cleared.
  A trial (2eca1c8) made the top's count also wait, in simulation only,
  until every zone copy had been low at once; the top's synthesized
  netlist stayed the same, byte for byte, and ``signoff run
  signoff/wcb_partition.toml --only gatesim -j 4`` with that RTL on this
  run's netlists (partition-gatesim-8, 45 minutes) passed all 24 items.
  But the trial put the new register under `` `ifdef SYNTHESIS ``, and the
  CI dry run's design check failed it (``rtl/tool_switches``: one tool
  reads other code than another), so it was reverted. The miss stands as
  ``wcb_partition:gatesim:*``.

On the final database (``make THREADS=8
SCAN_DB=build/wcb_partition/9_final.odb scan-sim``, and the floorplan check
with ``PARTITION_DB`` set to it): the floorplan check passes every item,
utilization 52.06%; the partition's shift run passes, 8 chains and 3,054
shift cycles in 821 s, once the netlist writer left out the 964,134 fill,
decap and tap cells (the first two runs, with and then without them,
stopped at the 900 s time-out, the second beside a CI dry run); the top's
shift run through it, with top-route-9's placed top
(``tests/scan/run_top.sh``), passes with 25,714 shift cycles.

.. image:: img/partition_route_23_drt.png

The routed partition after the route stage (``8_drt.odb``, drawn by
``scripts/layout_image.py``): the band along the north edge over the four
channels, the directory tables at its west end, pins red.
