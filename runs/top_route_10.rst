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

Sign-off and flat timing
------------------------

Top-signoff-8 ran as three ``signoff run signoff/beckum_wcb.toml --only``
runs side by side, each with its own ``--out``, from the working tree at
8208052 on this run's GDS with partition-route-23's views, GDS and netlist:
8a (lvs, routing, placement, grid, macros, power, ir; ``-j 2``), 8b
(parasitics, corners, slack, electrical, clocks, sdc, constrained,
exceptions, levels, goals; ``-j 2``) and 8c (equiv, rtl, size, structure,
crossings; ``-j 2``). The deck (about five hours at a top), mutants,
coverage, faults, lock, design, bench and gatesim were left out. Lock,
design and bench ran on this RTL in the CI dry run; the top's gatesim last
ran in top-signoff-7, on the RTL before the bus check's fix.

- Pass: placement, grid, macros, parasitics, corners, sdc, constrained,
  exceptions, size, structure and crossings.
- Setup meets at every corner: +0.0052 ns at SS, +0.163 ns at TT,
  +0.242 ns at FF (func).
- slack, open: hold at FF misses by 0.0051 ns in both modes on one input,
  ``rst_n`` into ``rst_port_reg``. Its input delay counts from the clock
  at ``out_data[19]_reg`` in the east zone (0.663 ns at FF), and five
  delay cells of the ECO's hold repair stand on the path; the flow's final
  report reads hold at +0.0007 ns.
- electrical, failed: slew over 0.32 ns on 106 pins at SS in both modes
  (pending rows), and ``port_buffers``: ``in_ready`` and ``out_valid``
  meet logic with no buffer, since each is the gate that holds the port
  low while its unit's reset acts, and the ECO stage buffered only inputs.
  That item had no pending row. The ECO stage now also buffers an output
  port that a gate drives; tried on this run's final database, it put a
  BUFx2 on each of the two. It takes effect at the next top run, and the
  miss has a pending row for this layout.
- clocks, failed: the port registers' clock arrivals spread 0.096 ns at SS
  (442 of 950 over) and 0.067 ns at TT (1 over) against 0.0588 ns; FF
  passes with 0.051 ns. Sink arrivals at SS read from the check's
  ``sta.tsv``: the ingress router's registers 1.07 to 1.12 ns, the output
  registers 1.12 to 1.15 ns, the merge registers over the partitions 1.18
  to 1.22 ns and ``g_reset_zone[3].rst_copy_reg`` 1.24 ns. Top-signoff-6
  passed this check on top-route-8; what changed was not traced. Both
  items now have pending rows.
- equiv and rtl, open: only the 41 partition ``scan_in`` pins of their
  ``tool:`` rows, as on every top since top-signoff-1 (signoff 1.6d).
- power and ir, open: both still stop on the locked limits' macro powers
  (pending rows beckum_wcb:power:run and beckum_wcb:ir:run).
- levels, open: partition-signoff-9 says OPEN.
- goals: error, since the run measured no bench figure (bench was left out
  of 8b); not a design miss, but no figure either.
- lvs: no short on the whole layout (top-route-9 had one at the pin row);
  the check failed only because the pending row beckum_wcb:lvs:shorts had
  nothing under it, and the row is removed.
- routing: no marker. Its run folder holds per-strip reports at two tile
  sizes that list markers on M2 and M3, but its ``violations.txt`` is
  empty and its verdict counts none; how it sifts them was not read. It
  failed only because the pending rows beckum_wcb:routing:rules/*
  and beckum_wcb:routing:shorts had nothing under them; both rows are
  removed. The check took 7,416 s of the run.
- A fourth run (8d: clocks, electrical, slack, levels) to see the new
  pending rows read was stopped by the out-of-memory killer beside the
  routing check (its FF timing session, 10.8 GB). A fifth, alone (8e:
  clocks, electrical, slack, levels, bench, goals; ``-j 4``, 50 minutes),
  read them: clocks, electrical, slack and levels OPEN, bench (15 of 15)
  and goals (3 of 3) pass.

Flat-6 (``make flat-timing check-port-budgets`` with
``CHECKS_BUILD=build/checks_flat6``, the top's netlist and SPEF from 8b's
``layout/final.v`` and ``parasitics/*.spef``, the partition's from
partition-signoff-8, 36 minutes beside the sign-off runs; 1,355
unannotated drivers):

.. list-table::
   :header-rows: 1

   * - session
     - setup (ns)
     - hold (ns)
     - notes
   * - func SS
     - -0.018
     - +0.018
     - TNS -0.052 ns; into partition 0 through ``egr_credit``
       (``g_part[0].credit_line_reg`` into ``credit_q_reg``) and out of it
       through ``egr_last`` (-0.004 ns, into ``merged_in[1527]_reg``)
   * - func FF
     - +0.237
     - +0.0004
     -
   * - shift SS
     - +5.30
     - +0.018
     -
   * - shift FF
     - +5.61
     - +0.0005
     -

705 of 5,144 partition pins take more than 200 ps inside the partition at
SS (604 on flat-5), the scan inputs up to 443 ps
(``g_part[4].u_part/scan_in[7]``), the worst functional output 227 ps
(``g_part[0].u_part/egr_data[153]``).

The picture ``img/top_routed.png`` is this run's ``8_vt`` database without
fill, drawn by ``scripts/layout_image.py`` at 1,800 pixels.
