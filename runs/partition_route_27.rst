Partition-route-27: the partition laid out again with its GDS pins drawn as metal
=================================================================================

Why
---

The build folder that held partition-route-26 and top-route-11 (their
databases, GDS, views and sign-off outputs) was not on the machine at the
start of this session, so no layout of either level was at hand. The
partition was laid out again, from synthesis, with every mend of its own
level that the faults of top-route-11's final GDS and the figures lost since
partition-route-23 call for, so that it is laid out once. The top was not
laid out again here: it needs this partition's views, and its stages take
longer than the rest of the session.

What changed (52b590b and 66ce2fe)
----------------------------------

- The GDS stream (``flow/lib/stream_gds.py``) draws every pin shape of the
  design on its metal layer's drawing purpose as well as on the pin
  purpose. Partition-route-26's GDS drew its 0.5 um M5 pin rectangles only
  on M5.PIN (50/251), and its own wire covered the lowest 40 nm of each; the
  top's V5 pads, which land anywhere on the rectangle as the abstract
  allows, then stood 9 nm from the partition's metal at 87 pins
  (top-gaps-11).
- The final stage of each level stops (FLW-908) when the router report of
  the level's last reroute lists a marker, and on a missing report (FLW-909):
  the partition's split stage, the top's ECO stage. ``make
  router-markers-bad`` shows the gate passing a clean report and stopping on
  one marker and on a missing report. The top's ECO reroute gets twelve
  passes in place of five (top-route-11 stopped at 4 markers after five).
- ``scan_out`` keeps its functional output budget in the flow's
  constraints (mode ``flow`` of ``constraints/wcb_partition.sdc``); only
  ``scan_en`` and ``scan_in`` get the shift budget there. Partition-route-26's
  repairs and swaps never saw the functional path of ``scan_out[4]``, which
  sign-off then failed by 0.052 ns at SS.
- A channel's branch buffers (``split_channel_nets``) go into the band over
  the channel across its width, to the lowest row of 5 um bins with room and
  there to the bin nearest the channel's middle (``band_move_over`` in
  ``channels.tcl``). Before, each went to the one bin column at the
  channel's middle, and once its bins were half full they climbed to the top
  row. Partition-route-26's detailed placement, run again here on the same
  netlist (a probe of ``5_dpl.odb``, 198 s), had 105 of them packed at
  x = 85 to 97 um, y = 268 to 277 um, where partition-signoff-11 found the
  static VSS drop of 1.013% (``channel_split_1017`` and ``_1097`` among
  them, with the egress data registers under their pins). After the change
  none stands there.
- The partition's stages, its ECO and split reroutes among them, run at the
  make's THREADS, now 12 (``FLOW_THREADS``); before, ``setup.tcl`` fixed 6
  threads whatever the make passed, and the reroutes ran at 8.

What was run
------------

``make build/wcb_partition/9_final.odb`` in an empty build folder on
52b590b. After its detailed placement, the stage was probed (above) and the
make stopped in its tree stage; the band change was made (66ce2fe) and the
make started again, from global placement.

Stage times at 12 threads: synthesis 29 s, floorplan 12 s, grid 83 s,
global placement 61 s, detailed placement 198 s, tree 630 s, global route
804 s, detailed route 2,613 s (six passes: 28,296, 6,744, 5,264, 457, 103
and 22 markers).

Results
-------

Setup at SS and hold at FF as the flow's own reports give them (mode
``flow`` of the constraints), against partition-route-26 (``runs/partition_route_26.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - partition-route-27
     - partition-route-26
   * - synthesis
     - 47,538 cells, 11,958 flops
     - 
   * - detailed placement
     - -0.154 ns (TNS -3.197 ns), 51.0%; worst path from the reset pin
       register into ``egr_first_reg`` through an ``OA21x2`` with 214 ps
       of slew at its output
     - -0.091 ns (TNS -0.877 ns), 51.0% (also this session's first
       detailed placement on 52b590b, before the band change)
   * - tree
     - -0.011 ns (TNS -0.226 ns), 3,692 hold buffers
     - -0.012 ns (TNS -0.265 ns), 3,732 hold buffers
   * - global route, after repair
     - -0.007 ns (TNS -0.232 ns), hold -0.054 ns, 1 overflowing gcell
       (x = 135.66 um, y = 221.73 um)
     - -0.066 ns (TNS -0.769 ns), hold -0.052 ns, 1 overflowing gcell
   * - detailed route, extracted
     - -0.052 ns (TNS -3.37 ns), hold -0.067 ns; 22 markers (9
       end-of-line keep-out, 8 shorts, 3 end-of-line spacing, 2 metal
       spacing), 18 of them at x = 80 to 90 um, y = 230 to 240 um
     - -0.120 ns (TNS -11.07 ns), hold -0.061 ns; 26 markers
   * - ECO stage, extracted
     - -0.533 ns (TNS -25.4 ns), hold -0.061 ns, 72 slew and capacitance
       misses; 568 repair buffers on 419 nets, 128 hold buffers, 7 output
       ports buffered; reroute of 61,700 nets in twelve passes (28,297,
       6,005, 4,825, 379, 93, 19, 18, 18, 2, 2, 2, 2 markers), 3,074 s
     - -0.461 ns (TNS -40.8 ns), hold -0.059 ns; reroute to 0 markers in
       nine passes
   * - split stage, extracted (first try)
     - -0.107 ns (TNS -27.1 ns), 17 slew misses; 66 buffers on 55 nets,
       reroute of 62,403 nets in twelve passes (28,533, 6,032, 4,903, 376,
       34, 9, 8, 8, 2, 2, 2, 2 markers), 2,478 s
     - -0.124 ns (TNS -17.7 ns), 8 slew misses; reroute to 0 markers
   * - swap stage (after the first split)
     - +0.005 ns (TNS 0), hold -0.065 ns; 2,888 cells to LVT and 48 to
       SLVT for setup, 13 drivers for slew, 8 slew misses; 517 s. The worst
       path is ``scan_out[3]`` from its chain's last register
       (``u_assembler.buffer_q[5][173]_reg``) through its output buffer,
       now timed against the functional budget.
     - 0.000 ns, 4 slew misses

The final stage stopped at its router marker gate, as it must:

::

    [ERROR FLW-0908] the split stage's reroute left 2 router markers
    (build/wcb_partition/reports/8_split_drc.rpt); no final database is written

Both markers of the ECO stage's reroute and both of the split stage's are
one place: ``net1891``, a repair net from ``wire1891`` (``BUFx3``, in the
second channel at x = 83.86 um, y = 176.04 um) to ``_36463_`` (``OR2x2``,
in the band at x = 80.46 um, y = 256.77 um), shorted on M4 to the data
macro ``g_row[2].u_row.u_data_hi.u_macro`` (x = 61.736 to 78.456 um, top
at y = 215.76 um) and to its supply pin, at x = 78.229 to 78.456 um,
y = 212.84 um (y = 211.64 um after the ECO). The wire, decoded from
``8_vt.odb`` (a probe): M3 up the channel at x = 83.9 um to y = 211.2 um,
M4 west to x = 78.56 um, M3 up to y = 212.84 um, an M4 step west to
x = 78.252 um, inside the macro's M4 obstruction, and V4 onto the M5 track
at x = 78.252 um, over the macro's edge, which it follows up into the band.
The router took the M5 track over the macro and stepped onto it below the
column top, inside the obstruction that covers the whole macro on M1 to M4.

Second try of the split stage
-----------------------------

Nets that the ECO stage's reroute left in a short now get one buffer at
the middle of their routed path before the split stage routes again
(``split_marker_nets`` in ``flow/lib/route_split.tcl``), so that the
incremental global route plans both halves afresh rather than keeping the
guides that led the net into the short. On this layout it split
``net1891`` at x = 78.3 um, y = 214.7 um (its path is 89 um to
``_36463_``); the make went on from the split stage.

The second split stage took 2,576 s: 67 buffers (the 66 of the first try
and the one on ``net1891``), reroute of the whole design in nine passes
(27,784, 5,997, 4,583, 269, 37, 10, 10, 1 and 0 markers), -0.109 ns
(TNS -28.3 ns) and 17 slew misses extracted. The swap stage (464 s)
turned 2,855 cells to LVT and 24 to SLVT for setup and 12 drivers for
slew: +0.005 ns (TNS 0), hold -0.063 ns (the input ports), 10 pins over the
slew limit in the flow's own report. The final stage (295 s) passed its
gate (FLW-910, no router marker), wrote 91,220 router patches into the DEF
and reads +0.005 ns extracted. ``make build/wcb_partition/9_final.gds``
drew 737 pin shapes on their metal layers.

.. image:: img/partition_route_27_vt.png

The partition after its swaps (``8_vt.odb``, no fill), drawn by
``scripts/layout_image.py``: macros dark blue, standard cells shaded by
density, pins red along the north edge.

Sign-off of partition-route-27 (partition-signoff-12)
-----------------------------------------------------

``signoff run signoff/wcb_partition.toml -j 14 --record --out
build/signoff/partition_signoff_12`` on route-27's ``9_final.odb`` and
``9_final.gds``, from the working tree of 0143a78 with the pending rows of
partition-route-26 (about 2,300 s). Beside it, ``signoff run ... --only
ir,slack -j 4 --out build/signoff/partition_signoff_12b`` from a copy of the
same tree whose ``signoff/pending`` lacked the rows
``wcb_partition:ir:drop/VSS`` and ``wcb_partition:slack:output_setup/func/SS``,
and ``make partition-gaps GAPS_BUILD=build/gaps_part27 CHECK_THREADS=1``
with no gap row.

Verdict of the whole run: SIGNOFF FAIL, 24 checks pass; ir and slack failed
only on those two rows, under which nothing failed any more ("remove the
row"), and electrical is open. Partition-signoff-12b, without the two rows:
ir PASS, slack OPEN. The two rows are removed; with the rows as they now
stand, slack and electrical are the level's open checks.

.. list-table::
   :header-rows: 1

   * - check
     - partition-signoff-12 and -12b (partition-route-27)
     - partition-signoff-11 (partition-route-26)
   * - routing
     - pass
     - pass
   * - lvs
     - pass (7 of 7)
     - pass
   * - drc (deck)
     - pass (3 of 3)
     - pass
   * - metal gaps, whole die (``make partition-gaps``)
     - 0, PASS with no gap row
     - 0, PASS
   * - setup
     - +0.0077 ns (the run's figure ``setup_slack_ns``); the ``scan_out``
       output budgets met at every corner
     - +0.005 ns; output budget -0.052 ns at SS on ``scan_out[4]``
   * - hold, both modes
     - -0.060 ns at SS, -0.041 ns at TT, -0.034 ns at FF, the input ports
       (316 endpoints, ``ing_data[6]`` into ``data_q[6]_reg``)
     - -0.055, -0.037 and -0.029 ns
   * - slew at SS
     - 10 pins: the directory tables' four clock gate outputs (up to
       0.3977 ns) and six row data register inputs (0.322 to 0.339 ns)
     - 4 pins (up to 0.3905 ns)
   * - static IR drop
     - VSS 0.72% (5.03 mV), VDD 0.49%: pass
     - VSS 1.013%, VDD 0.62%
   * - power (workload, TT)
     - 63.675 mW
     - 64.1 mW
   * - gate-level simulation
     - 24 of 24
     - 24 of 24

The checks lock, size, structure, design, equiv, bench, placement,
coverage, crossings, rtl, mutants, grid, parasitics, corners, clocks, sdc,
constrained, exceptions, macros and power pass as well. The run's figures
went to ``signoff.csv`` (``--record``).

Not run here: the floorplan check and the shift simulation on this final
database, the top on this partition (layout, sign-off, ``make top-gaps``,
flat timing and port budgets).
