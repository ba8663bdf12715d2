Partition-route-25 and -26: metal gaps and the channel mouths
==============================================================

The fault
---------

A final GDS of the partition built from 611599b was found to break
M3.S.1, with two M3 edges closer than 18 nm at x = 165.033 um,
y = 223.083 um. That GDS was not at hand here, so this place was not
measured by us. It lies at the third channel's mouth in the north band
(the channel runs from x = 139.1 to 166.2 um, and the columns end at
y = 215.76 um), where every router marker of partition-route-23 stood.
Sign-off's DRC cannot report such a gap, for two reasons, read from the
deck's text and sign-off's help:

- The flow's deck filters the M1 to M3 spacing rules by the lengths of the
  edges that a marker touches, so a gap between a short edge (a line end or
  a via pad) and a long edge matches none of them.
- Sign-off runs the deck only in some windows of a large die (140 of 700 on
  the partition in partition-signoff-8).

We added our own check, ``make partition-gaps`` (``doc/checks.rst``, Metal
gaps), which measures every pair of facing edges on one metal layer against
the layer's smallest spacing rule over the whole die, whatever the edge
lengths. It was seen to fail on its bad case (``make metal-gaps-bad``).

What was run
------------

- Partition-route-25: ``make build/wcb_partition/9_final.gds`` in an empty
  build folder at 8 threads on 611599b (the flow before the mouth change),
  through the route stage, so that the gaps of that flow could be measured.
- Partition-route-26: the same netlist and floorplan with the mouth change
  of 15cabde, from global placement, in a build folder of its own, beside
  route-25's tree and route stages.

The routed databases were streamed to GDS for the gap check with the flow's
own stream script, from a DEF written by ``write_def`` (a probe, not a make
target). They have no fill, and their route has not been through the ECO,
split and swap stages.

Cause and change
----------------

A count of cell area in 5 um bins of the placed partition (route-25,
``5_dpl.odb``) shows the band's lowest row of bins at 55% to 70% of its
area all along the band, against 40% to 45% in the rows above. Two rules of
the flow put cells there:

- A cell lifted out of a channel, and each channel split buffer, goes to
  1 um above the columns, and the detailed placer packs them into the
  lowest free rows.
- A band cell wired into one channel only moves over that channel at its
  own height. The write data bus (``row_write_data``) runs along the band's
  floor from its registers over the first channel, and its first repair
  buffers, wired to that channel's split buffers, all went to the
  channel's east edge: 41 ``wire*`` buffers in the 5 um bin at x = 45 um,
  y = 220 um.

The change (``channels.tcl``, CHANNEL MOUTHS and BAND FILL):

- Placement blockages cover each mouth from 1.08 um below the top of the
  columns to 2.7 um above it, 3 um wider than the channel on each side,
  row by row between the taps and end caps, so that no cell stands where
  the channel's wires turn into the band. The final stage removes them
  before the fill.
- A cell sent up into the band goes to the lowest 5 um bin above the
  blockage whose cells fill at most half its free area, counting the cells
  moved so far.
- The padding of crowded bins counts the blockages out of a bin's free
  area.

Results
-------

Setup at SS and hold at FF as the flow's own reports give them.

.. list-table::
   :header-rows: 1

   * - stage
     - partition-route-25 (before)
     - partition-route-26 (mouths kept free)
   * - detailed placement
     - -0.092 ns (TNS -0.927 ns), 50.9%
     - -0.091 ns (TNS -0.877 ns), 51.0%
   * - tree
     - -0.019 ns (TNS -0.468 ns), 3,821 hold buffers
     - -0.012 ns (TNS -0.265 ns), 3,732 hold buffers
   * - global route, after repair
     - -0.044 ns (TNS -0.051 ns), hold -0.058 ns, 11 overflowing gcells
     - -0.066 ns (TNS -0.769 ns), hold -0.052 ns, 1 overflowing gcell
   * - cell area of the 5 um bin at the first channel's east edge
       (x = 40 to 45 um, y = 220 to 225 um), global route
     - 90%
     - 59%
   * - cell area in the bins just below the band over the first channel
       (x = 25 to 45 um, y = 215 to 220 um), global route
     - 38% to 57%
     - 0% to 10%

Route-26's worst paths at global route start at the reset pin register
(``rst_n_q_reg``) and end at the row clock gates' enables, through a chain
of repair buffers on the reset fanout (11 of the 18 paths in the report).
Route-25's worst paths are spread over the read and check logic. The
overflowing gcells of route-25 stand at the mouths (x = 44, 76, 135 and
162 to 166 um, y = 217 to 231 um); route-26's one is at x = 162.45 um,
y = 217.17 um.

Partition-route-25's route, measured
------------------------------------

The route stage took 4,635 s (six passes: 29,124, 7,612, 6,310, 1,208, 785
and 248 markers) and reads -0.0665 ns extracted (TNS -4.02 ns), hold
-0.088 ns. The 248 markers (109 end-of-line keep-out, 57 shorts, 39 metal
spacing, 29 end-of-line spacing, 10 cut spacing, 4 cut shorts) all stand at
y = 219.8 to 230.3 um: 132 in the 20 by 10 um window at x = 40 um,
y = 220 um, 81 at x = 160 um, 26 at x = 80 um.

``make partition-gaps`` on a GDS streamed from ``8_drt.odb`` (37 s):

::

    layer  floor nm      gaps
    M1           18         0
    M2           18         4
    M3           18        35
    M4           24         6
    M5           24         2
    partition-gaps FAIL: metal gaps (M2 4, M3 35, M4 6, M5 2, total 47)

Every one of the 47 places lies inside the box of one of the router's metal
spacing markers on the same layer (a probe script that read the gap check's
marker database and the router's report). Among them, on M3:

::

    M3 162.719 223.020 gap 3.00 nm   _04540_ and VSS
    M3 164.853 222.957 gap 8.00 nm   fanout_tree_16_l0_19_net and net841
    M3 165.717 224.004 gap 14.00 nm  _31787_ and net3936
    M3  42.273 229.566 gap 2.00 nm   _13893_ and _17219_

So the gaps are the router's own unresolved spacing markers at the mouths,
and no gap stands anywhere else on the die. The same check on the placed
database of route-26 (``7_grt.odb``, cells and grid only, no signal wires)
finds none.

.. image:: img/partition_route_25_mouth.png

The third channel's mouth on route-25's route (x = 150 to 180 um,
y = 212 to 236 um), drawn by ``scripts/gds_image.py`` with the kit's layer
colours and the 47 gap markers in magenta; the row-5 data macro is the
empty block at the lower right.

.. image:: img/partition_route_25_drt.png

The whole routed partition of route-25, drawn by
``scripts/layout_image.py``.

Partition-route-26's route
--------------------------

The route stage took 4,006 s (six passes: 26,592, 5,971, 4,794, 461, 53
and 26 markers, against route-25's 29,124 to 248).

.. list-table::
   :header-rows: 1

   * - route stage
     - partition-route-25
     - partition-route-26
   * - router markers
     - 248: 109 end-of-line keep-out, 57 shorts, 39 metal spacing,
       29 end-of-line spacing, 10 cut spacing, 4 cut shorts
     - 26: 9 end-of-line keep-out, 11 shorts, 3 metal spacing,
       1 end-of-line spacing, 1 cut spacing, 1 cut short
   * - metal gaps under the floor (``make partition-gaps``)
     - 47 (M2 4, M3 35, M4 6, M5 2)
     - 5 edge pairs at 3 places, all M3 against VSS
   * - extracted setup at SS
     - -0.0665 ns (TNS -4.02 ns), 268 endpoints
     - -0.120 ns (TNS -11.07 ns), 823 endpoints
   * - hold
     - -0.088 ns
     - -0.061 ns

Of route-26's markers, 20 stand in one spot at the third channel's mouth
(x = 160.0 to 164.6 um, y = 223.4 to 226.6 um, about 3 um above the
blockage), 5 of them shorts on M4 among five signal nets. Its three gap
places are signal wires on M3 beside VSS via pads of the grid, each inside
one of the router's metal spacing markers:

::

    M3 146.591 227.340 gap 3.00 nm   fanout_tree_31_l0_42_net and VSS
    M3 103.487 227.340 gap 9.00 nm   fanout_tree_0_l1_23_net and VSS
    M3 157.349 223.577 gap 15.00 nm  net3746 and VSS

The last marker is a short on M3 between ``_23177_`` and VSS at
x = 82.0 um, y = 235.4 um.

Timing is worse on the route. An OpenROAD session on each route database
and its SPEF (a probe) counts the endpoints under zero at SS by start point:
route-26 has 536 behind the page assembler's buffer write enable
(``u_assembler.buffer_write_reg``, 131 on route-25), 40 behind ``_63875_``
(47) and 39 behind the reset pin register (none). Its worst paths are the
reset register's fanout into the row clock gates' enables (-0.120 ns),
through a repair chain whose ``BUFx2`` drives 34 fF with 273 ps of slew,
as at its global route. The ECO stage that follows repairs on these
parasitics.

Partition-route-26's ECO stage
------------------------------

The ECO stage took 3,636 s. Before its edits it read 325 slew and
capacitance misses; it added 502 repair buffers on 372 nets and 91 hold
buffers, buffered 7 output ports, and routed 61,831 nets again. Its reroute
converged in nine passes (26,742, 5,450, 4,581, 284, 50, 8, 3, 3 and 0
markers) to no router marker, and ``make partition-gaps`` on a GDS streamed
from ``8_eco.odb`` finds no metal gap anywhere on the die:

::

    metal gaps: total 0
    metal gaps: PASS

.. image:: img/partition_route_26_eco_mouth.png

The third channel's mouth after the ECO stage, the same window as route-25's
picture above, with no gap marker to draw.

Timing after the ECO is far off: -0.461 ns at SS (TNS -40.8 ns), hold
-0.059 ns, 89 slew and capacitance misses, 1,246 endpoints under zero (719
behind the buffer write enable, 277 behind the reset register). The worst
path is a read bus bit from row 4 into the page assembler's decoder, whose
ECO buffer ``wire9004`` (BUFx3) drives 84 fF and whose new route takes
828 ps of wire to ``wire1492``: the case of a repair net that the reroute
took round, which the split stage answers by buffering such nets along
their routed path (partition-route-23: -0.180 ns after the ECO, -0.075 ns
after the split). 

Partition-route-26 to GDS
-------------------------

The split stage (3,281 s) buffered 77 long nets and routed the design
again: nine passes (27,220, 5,621, 4,269, 265, 103, 54, 16, 16 and 0
markers), no router marker, -0.124 ns (TNS -17.7 ns), 8 slew misses. The
swap stage (465 s) turned 2,707 cells to faster flavours for setup and 2
for slew, and the flow's own report reads 0.000 ns with 4 slew misses. The
final stage (349 s) and the GDS followed. ``make partition-gaps`` on
``9_final.gds`` itself:

::

    metal gaps: total 0
    metal gaps: PASS

Sign-off of partition-route-26 (partition-signoff-10)
-----------------------------------------------------

``signoff run signoff/wcb_partition.toml -j 6 --record`` on route-26's
``9_final.odb`` and ``9_final.gds``, from the working tree of 02a937d with
the pending rows of partition-route-23's router markers, LVS shorts and deck
markers and the row ``partition_metal_gaps`` taken out first; 3,010 s beside
the top's early stages (top-route-11). Then ``make partition-gaps`` on the
same GDS with no gap row, ``signoff run ... --only ir,slack,electrical -j 3``
(partition-signoff-10b) after the pending rows were written to this
layout's figures, and ``signoff run ... --only drc --seed 1 -j 4``
(partition-drc-seed1), whose windows hold the third mouth's place at
x = 165.033 um, y = 223.083 um.

Verdict of the whole run: SIGNOFF FAIL, 24 checks pass, and ir, slack and
electrical fail. Electrical failed also on two pending rows (slew at TT and
FF) under which nothing failed any more; they were removed. With the rows
written to this layout (partition-signoff-10b), electrical, slack and ir
are OPEN.

.. list-table::
   :header-rows: 1

   * - check
     - partition-signoff-10 (partition-route-26)
     - partition-signoff-8 (partition-route-23)
   * - routing
     - pass: 0 rule violations, 0 shorts, 0 of 62,516 nets open
     - 109 markers, 23 shorts
   * - lvs
     - pass: 0 shorts, 0 of 62,518 nets open
     - 21 shorts
   * - drc (deck, 140 of 700 windows)
     - pass: 258 rules, database and GDS agree
     - 12 markers in five rules
   * - metal gaps, whole die (``make partition-gaps``)
     - 0, PASS with no gap row
     - not measured (47 on partition-route-25's route stage)
   * - setup, func
     - +0.005 ns at SS, +0.053 ns at TT, +0.078 ns at FF
       (ing_data[92] into data_q[92]_reg)
     - +0.0025 ns at SS
   * - output budget, func
     - -0.052 ns at SS on scan_out[4] (3 of 319 endpoints;
       scan_out[7] -0.012, scan_out[6] -0.003); +0.020 ns at TT
     - met
   * - hold, both modes
     - -0.055 ns at SS, -0.037 ns at TT, -0.029 ns at FF, the input ports
       (316 or 317 endpoints)
     - -0.064, -0.045 and -0.036 ns
   * - slew
     - 4 pins at SS (the directory tables' clock gate outputs, up to
       0.3905 ns); TT and FF pass (worst 0.296 ns)
     - 8 at SS, 2 at TT, 1 at FF
   * - port skew
     - 0.011 ns at SS, 0 of 635 port registers over 0.0588 ns
     - passed
   * - IR drop
     - VDD 0.62%, VSS 1.013% against 1% (7.09 mV)
     - VDD 0.44%, VSS 0.78%
   * - power (workload, TT)
     - 64.1 mW
     - 63.6 mW
   * - gate-level simulation
     - 24 of 24, synthesized and final netlists, four starts each
     - 24 of 24 (partition-gatesim-9)

The deck's second draw of windows (partition-drc-seed1, ``--seed 1``,
1,367 s) passes too, and one of its 140 windows, x = 155.25 to 168.0 um,
y = 216.8 to 228.4 um, holds the third mouth's place at x = 165.033 um,
y = 223.083 um. The deck's 18 nm rules still judge only edges of some
lengths (``tool:`` row ``metal_gaps_drc_deck``), so at that place the gap
check over the whole die is the measure that counts.

The checks lock, size, structure, design, equiv, bench, placement,
coverage, crossings, rtl, grid, parasitics, corners, exceptions,
constrained, clocks, sdc, power, macros and mutants pass as well.

Three misses are new on this layout, each now under a pending row with its
figures:

- ``scan_out[4]`` misses the functional output budget at SS by 0.052 ns:
  its chain's last register, ``u_assembler.buffer_q[5][172]_reg``, drives
  the pin through two repair buffers (``wire4429``, ``wire4428``), 0.223 ns
  from its clock pin. The flow's own constraints give ``scan_out`` the
  shift budget in every stage (mode ``flow`` of
  ``constraints/wcb_partition.sdc``), so neither the repairs nor the swap
  stage saw this path.
- VSS drops 1.013% (7.09 mV) in the top row at x = 90 to 92 um,
  y = 272.7 um, among channel split buffers (``channel_split_1017`` to
  ``_1097``), where 285 cells stand within 6 x 3 um. The cause was not
  traced further.
- Slew at SS on the directory tables' four clock gate outputs (0.386 to
  0.3905 ns), as on partition-route-23; the other four pins of that layout
  pass.

The run's figures went to ``signoff.csv`` (``--record``).

The project's own checks on the final database, as ``make signoff`` runs
them (``make -k SCAN_DB=... PARTITION_SCAN_DB=... PARTITION_DB=...
scan-sim partition-check`` with ``build/wcb_partition/9_final.odb``):

::

    SCAN PASS: 8 chains, 3054 shift cycles
    scan design: 561 s
    PASS utilization (52.05%)
    PASS macro_orientation (8 columns)
    PASS keep_out (2.0 um around 26 macros)
    PASS pin_order (645 pins)
    PASS scan_chains (1494, 1495, 1495, 1495, 1494, 1495, 1495, 1495)
    PASS routing_layers (M1 to M5)
    all floorplan checks passed

Partition-signoff-10b read ir as OPEN under its new row (1,850 s).

Partition-signoff-11: the whole run on the GDS that the top places
---------------------------------------------------------------------

The make of top-route-11's GDS streamed the partition's ``9_final.gds``
again from the same ``9_final.def`` (its rule follows the database's date).
The new file differs from the one that partition-signoff-10 read in 1,024
bytes, all in the stream's date fields (``cmp -l`` against a copy of the
first stream kept in another build folder), but sign-off's level check
knows a partition run by the GDS's digest. So the whole run went again on
the file that the top's GDS merges:
``signoff run signoff/wcb_partition.toml -j 11 --record --out
build/signoff/partition_signoff_11``, from the working tree of aa6aa8b,
about 2,600 s beside ``make top-gaps``.

Verdict: SIGNOFF OPEN, 24 checks pass, and ir, slack and electrical are open
under their rows with the figures of partition-signoff-10, to the last
digit: setup -0.052 ns in func at SS (the ``scan_out[4]`` output budget),
hold -0.055, -0.037 and -0.029 ns at SS, TT and FF in both modes, four slew
pins at SS up to 0.3905 ns, VSS drop 1.0127% at ``channel_split_1097``
(90.639, 272.7). The drc deck (140 of 700 windows), lvs, routing, gatesim
(24 of 24), mutants and the rest pass; 64.099 mW. The record that it wrote
to ``signoff.csv`` equals partition-signoff-10's.

``make partition-gaps`` on the same file with no gap row
(``GAPS_BUILD=build/gaps_part26b``): see the run table.

Not run
-------

Route-25 stopped after its route stage, since its flow is the one before
the change, so no final GDS of the flow before the mend was measured: the
gap check's failing case on a real layout is route-25's routed database.
The top on route-26's views is top-route-11 (``top_route_11.rst``).
