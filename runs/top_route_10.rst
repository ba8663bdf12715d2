Top-route-10: the top on the bus check's fix
============================================

What was run
------------

The top of 97f32b4, whose RTL adds the register that keeps the top's
single-driver assertion off until a reset has reached every zone, and whose
flow runs the top's stages at 8 threads, from synthesis:
``make PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-gds`` in a
build folder of its own, with copies of partition-route-23's final
database, netlist, GDS and SPEF. The partition's views were written again
from that database, a corner per session, so this run reads the views that
top-route-9's ECO stage read.

The register drives only the assertion, which synthesis ignores, so it
leaves no cell in the netlist. But synthesis maps the rest differently
with it (26,632 cells against 26,643 on c829aeb); a dead register that
reads no zone copy did the same in a trial, so no form of the check keeps
top-route-9's netlist. Hence the new run from synthesis.

It ran beside top-route-9's ECO stage, partition-gatesim-9 and both levels'
bench and mutant runs, so its stage times are longer than a run alone:
grid 639 s, global placement 646 s, detailed placement 1,010 s, tree
1,635 s, global route 3,068 s, detailed route 9,357 s (2 h 28 min of
routing at 8 threads, peak 16.5 GB). The make then started the ECO stage,
which was stopped by hand at once: it could not end within the session,
and beside the top's sign-off run it would have run the machine out of
memory.

In the next session the same make, in the same build folder, went on from
the route database with the ECO stage of ec83a9c, which cuts the spine's
VSS straps back from the partitions' pin row before its reroute (below).
The partition's views were written again first, to the same content, and
no earlier stage ran again. The ECO took 10,816 s (2 h 24 min of it the
reroute of every signal net, peak 26.4 GB) beside partition-signoff-9, the
swap stage 928 s and the final stage 1,522 s (fill, 110,050 router patches
written to the DEF). The make then went on to the partition's GDS, which
the top's GDS rule names: its stamps, written at THREADS=8, did not match
the Makefile's 6, so it synthesized the partition again and rewrote its
floorplan, grid and global placement databases before it was stopped by
hand in detailed placement (the Makefile now says 8). The partition's
routed, final and GDS files were not touched. The top's GDS and hand-off
views were then made with ``make -o build/wcb_partition/9_final.gds
PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-gds``: GDS of
180 cells, LEF, and SS, TT and FF Liberty with 960 timing groups each
(about 90 s a corner), netlist, SPEF and SDC.

The top's shift run through both final databases
(``TOP_DB=build/beckum_wcb/9_final.odb
PARTITION_DB=build/wcb_partition/9_final.odb tests/scan/run_top.sh
design``) passes: 8 chains, 25,714 shift cycles, no mismatch, 471 s.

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
     - 26,632 cells, 6,659 flops
   * - detailed placement
     - -0.006
     - -0.046
     - not timed
     - 80.7% of the top's free area (top-route-9: -0.006 ns, TNS -0.018)
   * - tree
     - -0.041
     - -0.103
     - +0.003
     - 2,287 hold buffers (top-route-9: -0.041 ns, hold -0.008 ns)
   * - global route
     - -0.115
     - -5.78
     - +0.001
     - no overflow (M2 23.8%, M4 23.0% used), 2,017,847 um; top-route-9:
       -0.079 ns, TNS -5.57
   * - detailed route, extracted
     - -0.220
     - -34.0
     - -0.043
     - five passes: 11,337, 1,480, 838, 33 and 5 markers; top-route-9:
       -0.230 ns, TNS -44.5, 5 markers
   * - ECO, extracted
     - -0.252
     - -38.0
     - +0.001
     - 18 input ports buffered, hold repaired with a 15 ps margin, 2,218
       cells added, moved or resized; five passes: 8,902, 1,338, 700, 22
       and 0 markers; 120 slew and capacitance misses (1,233 before);
       top-route-9: -0.235 ns, hold -0.002 ns, 5 markers
   * - swaps, extracted
     - +0.005
     - 0.000
     - +0.001
     - 4,467 cells to LVT and 18 to SLVT for setup, 11 drivers for slew;
       106 pins over the slew limit; top-route-9: +0.005 ns, 130 pins
   * - final, extracted
     - +0.005
     - 0.000
     - +0.001
     - the flow's own report on the filled layout

- The route's five markers (build report ``8_drt_drc.rpt``) stood at
  y = 277.1 to 277.9 um on M5 and M6, as top-route-9's five after its ECO
  did: three M6 spacing markers to VSS (x = 610.5, 1,512.3 and 1,587.9 um)
  and two shorts at partition pins, ``g_part[6].egr_data[108]`` to VSS on
  M5 at x = 1,695.9 um and ``g_part[7].egr_data[143]`` to ``_03945_`` on
  M6 at x = 1,955.1 um.
- Their cause, read from the route database: the partitions' top edge is
  at y = 277.56 um, with their pins on M5 in the 0.5 um below it. The M8
  VSS stripe at y = 276.24 to 277.84 um straddles that edge, and the
  spine's VSS straps (M5, every 5.4 um) reached down to y = 277.656 um to
  land on it, 0.1 um above the pins, with stacks that left M6 and M7 pads
  at y = 277.664 to 277.832 um. The spine's first VSS rail via is at
  y = 278.617 um, so no spine rail lies on that stretch. ``g_part[6].egr_data[108]``
  (x = 1,695.888 to 1,695.912 um) stands straight under the strap at
  x = 1,695.84 to 1,695.96 um; since the placements' pitch (252.72 um) is no
  multiple of the strap pitch, the straps meet other pins in each placement.
- The ECO stage of ec83a9c cuts each such strap back to its first rail via
  and removes its stack onto that stripe (361 straps, 1,444 via and pad
  shapes), before the incremental global route. Each strap keeps its stacks
  onto the VSS stripes higher in the spine band, and the stage's supply
  check passes. The reroute then ended with no marker.
- The grid stage itself still builds the long straps and the ECO stage
  cuts them; moving the cut into the grid stage changes every later stage,
  so it waits for the next top run from the grid stage.

The picture ``img/top_routed.png`` is this run's ``8_vt`` database without
fill, drawn by ``scripts/layout_image.py`` at 1,800 pixels.
