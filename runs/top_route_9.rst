Top-route-9: the top on the repaired RTL, through its route stage
=================================================================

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

The second make started at 04:23. Its ECO stage added, moved or resized
2,061 cells (hold margin 15 ps: hold +0.015 ns on the route's parasitics
and estimates, setup -0.230 ns) and was 30% into the first pass of its
full reroute after 17 minutes when it was stopped at 05:02, since
it could not end before the session did and the CI dry run needed the
cores. So this run has no ECO, swap or final database yet; the next make
starts again from ``8_drt.odb``. The
detailed route was held paused for 23 minutes while the partition's split
stage routed (both together would have needed about 54 GB of the 47).

Stage times at 4 threads (the route at 8), beside the partition's split,
swap and final stages and its sign-off run: grid 487 s, global placement
445 s, detailed placement 736 s, tree 1,147 s, global route 2,564 s,
detailed route 9,966 s with the pause (peak 20.1 GB).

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

- As on top-route-7 and top-route-8, the extracted route reads about
  150 ps worse than the global route (``signoff/pending``,
  top_route_timing). The ECO stage's repair and the swap stage are the
  steps that closed it on top-route-8.
