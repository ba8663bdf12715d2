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
markers are read below.

The ECO stage's markers
-----------------------

``8_eco_drc.rpt`` (five passes: 11,858, 1,491, 848, 33 and 4 markers): two
shorts to VDD on M3, ``scan_enable_l0_166_net`` at x = 815.85 um,
y = 283.2 um and ``scan_enable_l0_202_net`` at x = 859.05 um, y = 282.7 um,
and two M3 spacing markers, ``merged_in[330]`` against VSS at
x = 1,679.75 um, y = 279.7 um, and ``clknet_0_clk_tap_regs_12`` at
x = 1,609.69 um, y = 283.1 um. All four lie a few microns above the
partitions' pin row; none is on the M5 and M6 strap ends of the route
stage. The swap and final stages route nothing, so the final GDS keeps
them.

Metal gaps (``make top-gaps``)
------------------------------

``make top-gaps GAPS_BUILD=build/gaps_top11 CHECK_THREADS=4`` on the final
GDS with no ``top_metal_gaps`` row: FAIL, 89 gaps under the floor,
measured in 2,151 s.

::

    layer  floor nm      gaps
    M3           18         2
    M5           24        87
    (M1, M2, M4, M6 to M9: 0)

The 2 on M3 are one place, 15 nm, at x = 1,679.75 um, y = 279.72 um, the
router's spacing marker between ``merged_in[330]`` and VSS. The 87 on M5
are all 9 nm, at y = 277.10 um, in every partition copy (43 in partition
0, 14 in partition 1, 3 to 7 in each other). Read in the GDS at
x = 135.32 um (partition 0's ``ing_data[197]``): the partition's GDS draws
its boundary pin rectangle (0.5 um tall) only on M5.PIN (50/251, the pin
purpose of the platform's layer map); its own M5 wire covers the lowest
40 nm of that rectangle, up to y = 277.100 um; the top's router lands its
V5 via on the rectangle with the via's M5 pad starting at y = 277.109 um.
In drawn metal the two pieces of one net stand 9 nm apart. A stream that
draws the partitions' pins as metal, or a top route that lands on the
partition's wire end, needs new GDS of both levels; the miss is listed as
``top_metal_gaps``.

Sign-off (top-signoff-9)
------------------------

``signoff run signoff/beckum_wcb.toml -j 14 --record --out
build/signoff/top_signoff_9``: the whole run, the DRC deck included, on
the final GDS and database, from the working tree of 88dcca7 (the rows of
the port gates, the ``rst_n`` hold and the old deck row taken out first;
rows for the ECO's markers added from the router's report); started after
partition-signoff-11 so that the levels check reads a run on the same
partition GDS. About 6,200 s; the deck's 1,402 windows of 7,008 ran at 14
jobs.

Verdict: SIGNOFF FAIL, 20 checks pass; clocks failed (no row then); equiv,
rtl, routing, power, ir, lvs, electrical and levels open under their rows.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-9 (top-route-11)
     - top-signoff-8 (top-route-10)
   * - drc (deck, 1,402 of 7,008 windows)
     - pass: 3 of 3 items; 389,486 markers in 16 rules that stock blocks
       break too, not judged
     - not run
   * - routing
     - 2 shorts to VDD and 3 rule markers on M3 (the ECO's markers; the
       spacing marker on ``clknet_0_clk_tap_regs_12`` is not among them)
     - no marker
   * - lvs
     - 1 short: VDD to ``scan_enable_l0_166_net`` to
       ``scan_enable_l0_202_net``
     - no short
   * - slack
     - pass, 30 of 30: setup +0.0050 ns at SS, hold +0.00007 ns (the
       run's figures ``setup_slack_ns``, ``hold_slack_ns``)
     - +0.0052 ns; hold -0.0051 ns at FF on ``rst_n``
   * - electrical
     - port buffers pass; 91 slew pins at SS in both modes, worst
       ``u_arbiter.fifo_entry[1][195]_reg/SI`` 0.4125 ns; TT and FF pass
     - ``in_ready`` and ``out_valid`` with no buffer; 106 slew pins
   * - clocks
     - port skew 0.0614 ns at SS against 0.0588 ns, 81 of 948 port
       registers over, worst ``u_router.head_data[201]_reg`` at 1.051 ns
       against a mean of 1.112 ns; TT 0.045 ns and FF 0.036 ns pass; clock
       slew 37.2 ps at TT
     - 0.096 ns at SS, 0.067 ns at TT
   * - equiv, rtl
     - the 41 partition ``scan_in`` pins (``tool:`` rows)
     - the same
   * - power, ir
     - stop on the locked macro powers (rows)
     - the same
   * - levels
     - partition-signoff-11 says OPEN (row)
     - partition-signoff-8 OPEN
   * - gatesim, mutants, bench, coverage, crossings, grid, placement,
       macros, parasitics, corners, exceptions, constrained, sdc, size,
       structure, design, lock, goals
     - pass (gatesim 24 of 24)
     - parts not run

The three port registers sit near the mean at SS: ``in_ready_reg`` at
1.088 ns, ``drain_ready_reg`` and ``out_valid_reg`` at 1.136 ns, read from
the run's own timing tables (``timing/func/SS/sta.tsv``, sink rows). The
spread that fails comes from other port registers, the worst of them in
the ingress router; its cause was not traced. With a row of these figures written,
``signoff run signoff/beckum_wcb.toml --only clocks -j 14 --out
build/signoff/top_signoff_9b`` reads clocks OPEN (1,920 s), the same
0.061394 ns on 81 of 948 registers.

The run's figures went to ``signoff.csv`` (``--record``).

The deck's windows over the gaps: reading each cut window's extent (the
window and its 0.6 um margin, from its M2 and M3 shapes), 88 of the 89
gaps of ``make top-gaps`` lie in the cuts of 42 windows, the M3 gap in
window 47 among them. The deck's markers at the M3 gap are only
V2.M3.AUX.2 and V4.M5.AUX.2, rules that stock blocks break, and it has no
M5 marker at y = 277.1 um; so its pass says nothing of these gaps
(``tool:`` row ``metal_gaps_drc_deck``).

Flat timing (flat-7)
--------------------

``make -j 4 flat-timing check-port-budgets CHECKS_BUILD=build/checks_flat7
CHECK_THREADS=2`` with top-signoff-9's netlist and SPEF and
partition-signoff-11's in all eight placements; about ten minutes, 1,375
unannotated drivers.

::

    FAIL flat timing func SS: setup WNS -41.9 ps TNS -978.9 ps, hold WNS 13.5 ps TNS 0.0 ps
    FAIL flat timing func FF: setup WNS 224.8 ps TNS 0.0 ps, hold WNS -6.2 ps TNS -52.3 ps
    PASS flat timing shift SS: setup WNS 5274.1 ps TNS 0.0 ps, hold WNS 13.5 ps TNS 0.0 ps
    FAIL flat timing shift FF: setup WNS 5614.3 ps TNS 0.0 ps, hold WNS -2.5 ps TNS -3.0 ps
    FAIL port budgets: 1232 of 5144 pins

Setup at SS misses only at partition boundaries: into partition 0 through
``cfg_inject[1]`` (-41.9 ps), into partition 1 through ``rst_n``
(-23.5 ps), out of partition 0 through ``egr_desc[5]`` (-15.0 ps) and into
partition 3 through ``ing_data_valid`` (-12.2 ps). Hold at FF misses by
6.2 ps inside partition 3 (``g_row[6].u_row.check_q[28]_reg`` into
``g_row[7].u_row.check_q[28]_reg``) and by 2.5 ps into partition 6 through
``ing_desc[42]``. Flat-6 on top-route-10 with partition-route-23 read
-0.018 ns and met hold; the cause of the change was not traced.

Shift simulation on the final databases
---------------------------------------

``TOP_DB=build/beckum_wcb/9_final.odb PARTITION_DB=build/wcb_partition/9_final.odb
tests/scan/run_top.sh design`` (the command of ``make scan-sim-top``, run
directly so that make would not weigh the databases' stamps). The first
try stopped in the compile: Verilator's hierarchical build ran the
partition's Verilation twice side by side in one folder, and the link
missed the partition's model (``undefined reference to
Vwcb_partition::final()``). With the object folder removed, the second
try passed:

::

    SCAN chain 7 length 12789 (flow 12789), 12925 bits compared, 0 mismatches
    SCAN PASS: 8 chains, 25714 shift cycles
    scan design: 257 s

The compile's race was not traced further; it is listed here as a miss of
the first try.
