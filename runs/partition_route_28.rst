Partition-route-28: the partition laid out again, with the swap stage's clock gate mend
=======================================================================================

Why
---

The build folder that held partition-route-27 (its databases, GDS, views
and sign-off outputs) was not on the machine at the start of this session,
so the top could not be laid out over it. The partition was laid out
again, from synthesis, on the flow of partition-route-27 at the same 12
threads. This machine runs the stages about 1.5 to 1.7 times slower than
the one that laid out partition-route-27 (detailed placement 336 s against
198 s), so the top's layout could not follow within the session.

The layout repeats partition-route-27 through detailed placement (-0.154 ns,
TNS -3.197 ns, 51.0%) and departs from it at the tree stage (3,632 hold
buffers against 3,692, with the same slack), so it is a layout of its own
and needs its own sign-off run.

What changed (77fd30c and fbd0e90)
----------------------------------

- The swap stage's clock gate mend (``swap_clock_gate_slew`` in
  ``flow/lib/vt_swap.tcl``, called from the partition's ``vt_swap.tcl``
  after the slew swaps). Partition-signoff-12 found the directory tables'
  four clock gates (``ICGx1``, each driving its memory's clock pin alone,
  about 28 fF) at up to 0.3977 ns of slew at SS; the slew swaps leave clock
  gates alone. By the SS tables, the gate's LVT twin gives about 0.32 ns at
  that load and its SLVT twin about 0.28 ns. A gate whose output is over
  the limit goes to LVT, and to SLVT if it is still over, one gate at a
  time, and goes back unless the memory or registers behind it keep their
  setup and hold slack (at least the stage's setup margin of 5 ps and hold
  guard of 25 ps, or what they had before, to within 1 ps) and the design's
  worst setup and hold slack get no worse. A probe on this run's
  ``6_cts.odb`` with placement parasitics took all four gates to LVT and
  one on to SLVT (18 pins over the limit there, from 22).
- The top's stages run at the make's THREADS (77fd30c); the partition's
  already did. No partition stage changed with that.

What was run
------------

``make build/wcb_partition/9_final.gds`` in an empty build folder on
77fd30c; fbd0e90 landed while the make was in its tree stage, before the
stamps of the ECO, split and swap stages were written, so those stages ran
with it.

Stage times at 12 threads: synthesis 52 s, floorplan 20 s, grid 113 s,
global placement 92 s, detailed placement 336 s, tree 1,095 s, global route
1,164 s, detailed route 4,523 s (six passes: 26,372, 5,339, 4,311, 227, 53
and 24 markers).

Results
-------

Setup at SS and hold at FF as the flow's own reports give them (mode
``flow`` of the constraints), against partition-route-27
(``runs/partition_route_27.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - partition-route-28
     - partition-route-27
   * - detailed placement
     - -0.154 ns (TNS -3.197 ns), 51.0%
     - the same
   * - tree
     - -0.011 ns (TNS -0.226 ns), 3,632 hold buffers, 51.8%
     - -0.011 ns (TNS -0.226 ns), 3,692 hold buffers
   * - global route, after repair
     - -0.005 ns (TNS -0.016 ns), hold -0.050 ns, 1 overflowing gcell
     - -0.007 ns (TNS -0.232 ns), hold -0.054 ns, 1 overflowing gcell
   * - detailed route, extracted
     - -0.042 ns (TNS -0.555 ns), hold -0.061 ns; 24 markers (8 shorts, 6
       end-of-line keep-out, 4 metal spacing, 3 cut spacing, 2 cut shorts,
       1 end-of-line spacing)
     - -0.052 ns (TNS -3.37 ns), hold -0.067 ns; 22 markers
   * - ECO stage, extracted
     - -0.376 ns (TNS -1.597 ns), hold -0.057 ns, 50 slew and capacitance
       misses; 548 repair buffers on 404 nets, 70 hold buffers (RSZ-0064:
       not every hold check within the 8 ps margin), 7 output ports
       buffered; reroute of 61,707 nets in ten passes (26,693, 5,267,
       4,209, 237, 23, 15, 15, 3, 3 and 0 markers), 5,036 s
     - -0.533 ns (TNS -25.4 ns), hold -0.061 ns; 2 markers after twelve
       passes (``net1891`` shorted to a data macro)
   * - split stage, extracted
     - -0.056 ns (TNS -0.650 ns), hold -0.057 ns, 12 slew misses; 39
       buffers on 38 nets, none for shorts (the ECO stage's reroute left
       none); reroute of 62,332 nets in eleven passes (25,992, 5,429,
       4,142, 231, 71, 7, 4, 4, 2, 2 and 0 markers), 4,887 s
     - -0.109 ns (TNS -28.3 ns), 17 slew misses; 67 buffers, 0 markers
       in nine passes (second try)
   * - swap stage
     - -0.003 ns (TNS -0.003 ns), hold -0.057 ns (the input ports); 441
       cells to LVT and 3 to SLVT for setup (one round each: no candidate
       was left on the worst path), 7 drivers to LVT and 1 to SLVT for
       slew (5 pins still over), then the four directory clock gates to
       LVT (FLW-0824: hold at their memories 21.2 to 21.1, 21.1 to 32.0,
       23.6 to 34.4 and 34.4 to 34.4 ps, setup at least 171 ps), leaving
       1 pin over the slew limit in the flow's own report (``_36924_/A``,
       0.324 ns); 1,380 s
     - +0.005 ns (TNS 0), hold -0.063 ns; 10 slew pins in its own report

The final stage (473 s) passed its gate (FLW-0910: the split stage's
reroute left no router marker), wrote 94,723 router patches into the DEF
and reads -0.0026 ns (TNS -0.0026 ns), hold -0.057 ns extracted.
``make build/wcb_partition/9_final.gds`` drew 737 pin shapes on their
metal layers.

.. image:: img/partition_route_28_vt.png

The partition after its swaps (``8_vt.odb``, no fill), drawn by
``scripts/layout_image.py``: macros dark blue, standard cells shaded by
density, pins red along the north edge.

Checks on the final database and GDS
------------------------------------

On partition-route-28's ``9_final.odb`` and ``9_final.gds``, beside the
top's partition views:

- ``make -k SCAN_DB=build/wcb_partition/9_final.odb
  PARTITION_SCAN_DB=build/wcb_partition/9_final.odb
  PARTITION_DB=build/wcb_partition/9_final.odb scan-sim partition-check``:
  the shift simulation passes (8 chains of 1,494 and 1,495 registers,
  3,054 shift cycles, 0 mismatches, 573 s), and every item of the
  floorplan check passes (utilization 52.00%, macro orientation, keep-out,
  pin order of 645 pins, scan chains, routing layers M1 to M5).
- ``make partition-gaps GAPS_BUILD=build/gaps_part28 CHECK_THREADS=2``,
  with no gap row: 0 metal gaps, PASS.

Not run
-------

The partition's sign-off run on this layout, and the top on it (layout,
sign-off, ``make top-gaps``, flat timing and port budgets). The flow's
own report reads setup -0.0026 ns at SS after the swaps, where
partition-route-27's read +0.005 ns; its swap rounds found no candidate
left on the worst path, which was not read further here. Whether the
swapped clock gates meet sign-off's slew limit, and whether the six row
data register inputs that partition-signoff-12 found over it are over it
here, only the sign-off run will tell.
