Top-route-10: the top on the bus check's fix, through its route stage
====================================================================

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
memory. The next make on this build folder starts at the ECO stage.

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

- The route's five markers (build report ``8_drt_drc.rpt``) stand at
  y = 277.1 to 277.9 um on M5 and M6, under the supply stacks along the
  spine band, as top-route-9's five after its ECO do: three M6 spacing
  markers to VSS (x = 610.5, 1,512.3 and 1,587.9 um) and two shorts at
  partition pins, ``g_part[6].egr_data[108]`` to VSS on M5 at
  x = 1,695.9 um and ``g_part[7].egr_data[143]`` to ``_03945_`` on M6 at
  x = 1,955.1 um. Two layouts from different netlists meeting the same
  markers at the same height point at the partition's pin row against the
  top's grid there, not at the netlist.
