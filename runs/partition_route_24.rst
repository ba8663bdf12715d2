Partition-route-24: the partition laid out again from the committed files
=========================================================================

What was run
------------

``make build/wcb_partition/9_final.gds`` in a new, empty build folder, at
the Makefile's 8 threads, on the commit of 568a399 and the later ones, whose
partition RTL and flow are those of partition-route-23 (RTL of 83e7d46,
flow of 0039cd3; the later commits change only comments, the floorplan
check and the views). Partition-route-23's databases were not at hand, so
the partition had to be built again before the top can read its views.
Beside it ran a CI dry run of 568a399 (its first 18 minutes), the top's
placement trials (top-place-17 to -19, ``top_place.rst``) and a top clock
tree trial (top-cts-7, ``top_cts.rst``), each at 6 threads.

The synthesized netlist has the checksum of partition-route-23's (and of
partition-signoff-9's input), and placement repeats partition-route-23's
figures. From the tree stage on the run does not repeat exactly, and the
cause was not traced: the tree stage inserted 3,725 hold buffers, against
3,815, on the same inputs and thread count. So this is a layout of its own,
and partition-route-23's figures, sign-off runs and picture stand for that
run only.

Stage times: synthesis 54 s, floorplan 22 s, grid 145 s, global placement
145 s, detailed placement 398 s, tree 1,273 s, global route 1,992 s, route
8,645 s (six passes). The ECO stage started at 01:29. Before its edits it
read 224 slew and capacitance misses; it buffered 8 output ports and
changed 449 cells, which left setup at -0.043 ns and hold at -0.085 ns on
the route's parasitics, and began the reroute of 62,095 nets. Six passes
(29,072, 6,786, 5,463, 915, 612 and 310 markers) took about 1 h 40 min
(partition-route-23's: 21,186, 6,337, 5,132, 874, 480, 329), and the stage
was stopped by hand at 03:27 in its seventh pass, since it could not end
and be recorded within the session; no ECO database was saved.
The split, swap and final stages and the GDS have not run.

Results
-------

Setup at SS and hold as the flow's own reports give them.

.. list-table::
   :header-rows: 1

   * - stage
     - partition-route-24
     - partition-route-23
   * - synthesis
     - 47,538 cells, 11,958 flops
     - the same netlist
   * - detailed placement
     - -0.092 ns (TNS -0.927 ns), 50.9%
     - -0.092 ns (TNS -0.927 ns), 50.9%
   * - tree
     - -0.019 ns (TNS -0.475 ns), 3,725 hold buffers, 51.8%
     - -0.019 ns (TNS -0.468 ns), 3,815 hold buffers, 51.8%
   * - global route, after repair
     - -0.006 ns (TNS -0.039 ns), hold -0.045 ns, 455 hold buffers, 5
       overflowing gcells, 52.0%
     - -0.005 ns (TNS -0.008 ns), hold -0.054 ns, 24 overflowing gcells,
       52.0%
   * - route, extracted
     - -0.043 ns (TNS -3.92 ns), hold -0.085 ns; six passes: 28,629,
       7,307, 6,341, 1,126, 626, 356 markers; 356 in the report
     - -0.050 ns (TNS -4.42 ns), hold -0.090 ns; six passes: 21,142,
       6,505, 5,540, 1,188, 734, 374 markers; 384 in the report

.. image:: img/partition_route_24_drt.png

The routed partition (``8_drt.odb``), drawn by ``scripts/layout_image.py``
(``openroad -python -exit scripts/layout_image.py
build/wcb_partition/8_drt.odb runs/img/partition_route_24_drt.png 900``):
macros dark blue, standard cells shaded by density, signal pins red on the
north edge. It is not to be told from partition-route-23's picture of the
same stage.

Not run yet on this layout: the ECO stage to its end, the split, swap and
final stages, the GDS, the partition's views, and sign-off.
