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
303 s, detailed placement 547 s, tree 777 s, global route 1,647 s,
detailed route 4,464 s (five passes: 11,569, 1,554, 821, 29 and 7
markers). The make then went on into the ECO stage.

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
   * - detailed route, extracted
     - -0.262
     - -34.66
     - -0.032
     - 7 router markers (top-route-10: -0.220 ns, TNS -34.0 ns, hold
       -0.043 ns, 5 markers)

The route stage's 7 markers (``8_drt_drc.rpt``): four at the partitions'
pin row under the spine's supply strap ends, as on top-route-10 (a short
and an end-of-line keep-out on M5 at x = 1,404.3 um, y = 277.66 um,
metal spacing on M5 at x = 886.0 um and on M6 at x = 2,046.9 um, all at
y = 277.6 um), and metal spacing on M3 at x = 815.7 um, y = 284.55 um
(with its end-of-line keep-out) and at x = 1,355.9 um, y = 279.4 um. The
ECO stage cuts those strap ends back before it routes every signal net
again.

.. image:: img/top_route_11_drt.png

The routed top (``8_drt.odb``, no fill) drawn by ``scripts/layout_image.py``:
the eight partitions dark blue under the spine band, the west and east
zones at the ends, pins red.

ECO, swaps and final stage
--------------------------

The same make went on without a stop: the ECO stage read -0.242 ns at SS
(TNS -52.99 ns) after 4,761 s, hold 0.000 ns, and left 4 router markers after its
reroute; the swap stage turned 4,770 cells to faster flavours for setup and
11 for slew in 712 s and reads +0.005 ns (TNS 0) in the flow's own report, with 91
slew misses; the final stage (1,001 s) wrote the database, DEF and SPEF, and
the make streamed both levels' GDS (the top's with 185 cells) and wrote the
top's LEF and SS, TT and FF Liberty (960 timing groups each). The ECO's 4
markers were not read before the end of the session.

Not run
-------

``make top-gaps`` on the top's GDS, the top's whole sign-off (the DRC deck
included) and flat timing have not run on this layout; the top's pending
rows of top-route-10 stay until they have.
