Top-route-11: the top on the port registers and the mended partition
====================================================================

What was run
------------

The top of 568a399, whose ``in_ready``, ``drain_ready`` and ``out_valid``
are the outputs of their own registers, cleared from the half reset copy at
the edge before the unit's reset acts, with the flow of 02a937d, on partition-route-26's final database:
``make PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-views``
and then ``make PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb
top-gds``, from synthesis, at the top's 8 threads. The partition's LEF and
its SS, FF and TT timing views were written from that database, a corner
per session. The first stages ran beside partition-signoff-10 and its
follow-up runs.

Stage times: synthesis 16 s, floorplan 21 s, grid 457 s, global placement
303 s, detailed placement 547 s, tree 777 s, global route 1,647 s.

Results
-------

Setup at SS and hold at FF as the flow's own reports give them.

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
     - 26,655 cells, 6,659 flops (26,632 on top-route-10)
   * - detailed placement
     - -0.005
     - -0.058
     - not timed
     - 80.7% of the top's free area (top-route-10: -0.006 ns)
   * - tree
     - -0.043
     - -0.139
     - -0.008
     - 477 hold buffers in the stage's repair; trunk of 8 leaves, 25 register
       groups (top-route-10: -0.041 ns, hold +0.003 ns)
   * - global route
     - -0.093
     - -5.07
     - +0.001
     - no overflow (top-route-10: -0.115 ns, TNS -5.78 ns)

Not run
-------

The detailed route started at the end of the global route; its figures,
the ECO, swap and final stages, the GDS, the gap check on it and the top's
sign-off are not in this record.
