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
started at 23:40 and was stopped with the session's end, so this run has
no split, swap or final database yet.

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

.. image:: img/partition_route_23_drt.png

The routed partition after the route stage (``8_drt.odb``, drawn by
``scripts/layout_image.py``): the band along the north edge over the four
channels, the directory tables at its west end, pins red.
