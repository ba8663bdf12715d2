Top-route-9: the top on the repaired RTL, to GDS
================================================

What was run
------------

The top of 83e7d46 (the reset-edge port repairs) with the flow of 3ae946a,
which has the ECO stage's 15 ps hold margin (f7e8a0c), from synthesis, in
two makes:

- ``make top-route PARTITION_VIEW_SOURCE=build/wcb_partition/8_eco.odb``:
  the partition's views were written from partition-route-23's ECO
  database, since its split, swap and final stages were still to run and
  the top would otherwise have waited about two and a half hours for them.
  The views' abstract is the same outline and pins; its timing is that of
  the ECO database.
- Then, once the partition's final database existed,
  ``make PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-views``
  and ``make -o build/beckum_wcb/8_drt.odb THREADS=8
  PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-gds``, so that
  the ECO, swap and final stages, the GDS, the hand-off views and the
  sign-off read the final partition's views. ``-o`` keeps make from laying
  out the earlier stages again for the views' new content. A plain
  ``make top-gds`` on a clean checkout lays out every stage on the final
  views.

The second make started at 04:23 and was stopped at 05:02, 30% into the
ECO stage's first reroute pass, for the end of that session. A third,
``make -o build/beckum_wcb/8_drt.odb THREADS=8
PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-gds`` from a
checkout of c829aeb (the same RTL and flow; only a document and a comment
differ), ran the ECO, swap and final stages, the GDS and the hand-off
views from 06:26, beside top-route-10's layout, a gate-level run, both
levels' bench and mutant runs and a CI dry run.

Stage times at 4 threads (the route at 8), beside the partition's split,
swap and final stages and its sign-off run: grid 487 s, global placement
445 s, detailed placement 736 s, tree 1,147 s, global route 2,564 s,
detailed route 9,966 s with the pause (peak 20.1 GB); then ECO 11,991 s
(its reroute at 8 threads, peak about 19.5 GB), swaps 1,136 s and the
final stage about 30 minutes (3,856,443 fill and decap cells).

The partition's GDS was streamed again in this make at 10:31, from the
same final DEF: the comment change of c829aeb had made make synthesize the
partition again, which gave the same netlist, byte for byte, so no
partition stage ran again, but make then took the GDS as out of date.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ns)
     - TNS (ns)
     - hold at FF (ns)
     - notes
   * - synthesis
     -
     -
     -
     - 26,643 cells (26,925 on the RTL before 83e7d46), 6,659 flops
   * - detailed placement
     - -0.006
     - -0.018
     - not timed
     - 80.7% of the top's free area (top-route-8: -0.048 ns)
   * - tree
     - -0.041
     - -0.329
     - -0.008
     - top-route-8: -0.037 ns, hold +0.001 ns
   * - global route
     - -0.079
     - -5.57
     - +0.001
     - no overflow (M2 23.6%, M4 23.0% used); top-route-8: -0.070 ns
   * - detailed route, extracted
     - -0.230
     - -44.5
     - -0.034
     - five passes: 11,349, 1,633, 917, 30, 5 markers (top-route-8:
       -0.266 ns, 8 markers)
   * - ECO, extracted
     - -0.235
     - -38.2
     - -0.002
     - 20 input ports buffered; hold repair with a 15 ps margin put in 700
       buffers for 695 endpoints (hold +0.015 ns on the route's
       parasitics and estimates); 2,061 cells added, moved or resized and
       44,238 nets routed again in five passes: 12,549, 1,892, 979, 32 and
       5 markers; 139 slew and capacitance misses
   * - swaps
     - +0.005
     - 0.000
     - -0.002
     - 5,205 cells to LVT and 16 to SLVT for setup, 5 drivers for slew;
       130 pins over the slew limit (top-route-8: +0.005 ns after 5,331
       swaps)
   * - final, extracted
     - +0.005
     - 0.000
     - -0.002
     - the flow's own report; GDS of 188 cells with the partition's
       layout; the shift run through this database and
       partition-route-23's final one passes (8 chains, 25,714 shift
       cycles, 526 s, ``make scan-sim-top`` with ``TOP_SCAN_DB`` and
       ``PARTITION_SCAN_DB`` on the final databases)

- As on top-route-7 and top-route-8, the extracted route reads about
  150 ps worse than the global route (``signoff/pending``,
  top_route_timing). The ECO stage's repair and the swap stage are the
  steps that closed it on top-route-8.
- The ECO's five markers (build report ``8_eco_drc.rpt``) all stand on M6
  at y = 277.2 to 277.7 um, under the supply stacks along the spine band:
  four spacing markers to VSS (at x = 869.7, 1,145.1, 1,512.3 and
  1,587.9 um) and one short, ``g_part[3].egr_data[235]`` to ``net8858`` at
  x = 961.4 um. The same partition pin was in a short at the same height
  on top-route-7 and top-route-8 (to ``merged_in[1467]`` and
  ``merged_in[1138]``), so that spot, and not the router's passes, is
  where the next top run has to look; it was not traced here (see
  ``top_route_10.rst`` for the cause and the ECO stage's cut).

The picture ``img/top_routed.png`` was drawn from this run's ``8_vt``
database until top-route-10's replaced it.
