Project checks
==============

The sign-off command judges each level on its own. The targets that it leaves
to the project are covered by our own scripts: the partition's utilization,
the plain channels between placements, the SLVT share, one pin order for the
eight placements, the IR drop of both levels added up for each placement,
flat timing across both levels and the partition's port budgets in flat
timing. One more proves what a timing exception of the partition rests on,
and another measures the metal gaps that the flow's DRC deck does not see.

Each check is a make target. It prints a ``PASS`` line with its figures, or a
``FAIL`` line for each miss and exits non-zero. A missing or unreadable
input, an input in the wrong format, or a session that stops is a ``FAIL``
too, never a pass. Every check has a ``-bad`` target that damages a copy of
its input and must see the check fail on that damage.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - target
     - bound
     - input
     - script
   * - ``check-utilization``
     - 54% +/- 2 points
     - ``PARTITION_ODB``
     - ``check_utilization.tcl``
   * - ``check-channels``
     - each of the 7 channels at most 12 um wide, no cell inside
     - ``TOP_ODB``
     - ``check_channels.tcl``
   * - ``check-slvt``
     - at most 28% SLVT in the partition, in the top's own cells and in
       the block
     - ``TOP_NETLIST``, ``PARTITION_NETLIST``
     - ``check_slvt.py``
   * - ``check-pin-order``
     - one master and one orientation for all 8 placements, pins on the
       north edge in port table order
     - ``TOP_ODB``
     - ``check_pin_order.tcl``
   * - ``check-ir-sum``
     - top plus partition drop at most 3% of the supply, per placement and
       rail
     - ``TOP_IR``, ``PARTITION_IR``, ``PARTITION_REPORT``, ``TOP_NETLIST``,
       ``SUPPLY_VOLTS``
     - ``check_ir_sum.py``
   * - ``flat-timing``
     - no negative setup or hold slack in any mode or corner
     - ``TOP_NETLIST``, ``PARTITION_NETLIST``, ``TOP_SPEF_SS``,
       ``TOP_SPEF_FF``, ``PARTITION_SPEF_SS``, ``PARTITION_SPEF_FF``,
       ``FLAT_CLOCKS``
     - ``flat_timing.tcl``, ``flat_timing_report.py``
   * - ``check-port-budgets``
     - at most 200 ps inside the partition on every pin of every placement,
       ``func`` at SS
     - as ``flat-timing``
     - ``flat_timing_report.py``
   * - ``check-scan-func``
     - the proof under the partition's functional false path from
       ``scan_in``: each port reaches only SI pins of scan flops, each such
       flop's SE comes from ``scan_en`` through buffers and an even number
       of inverters, and the flop's Liberty next state ignores SI with SE
       at 0
     - ``PARTITION_ODB``, the kit's SS sequential Liberty (RVT and LVT)
     - ``check_scan_func.tcl``
   * - ``partition-gaps``, ``top-gaps``
     - no two edges of one metal layer closer than the layer's smallest
       spacing, over the whole die
     - ``PARTITION_GDS``, ``TOP_GDS``
     - ``check_metal_gaps.py``

``make checks`` runs them all and ``make checks-bad`` runs every damaged
case. The scripts are in ``scripts/`` and the damaged cases in
``tests/cases/``. Outputs go to ``build/checks`` (``CHECKS_BUILD``).

Inputs
------

By default every check reads the sign-off outputs of both levels under
``build/signoff`` (``SIGNOFF_OUT``): ``layout/final.odb``,
``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``,
``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``, and the partition's
``report.json``. Each path is a make variable and can be set on the command
line.

Before both levels are routed, ``make check-inputs-placed`` writes netlists
and placement parasitics from the placed databases
(``PLACED_PARTITION_DB``, ``PLACED_TOP_DB``), and ``CHECK_INPUTS=placed``
points every check at them. Clocks are then ideal, since neither level has a
clock tree. The IR sum has no placed input.

Utilization
-----------

Utilization is standard cells, taps and macros over the core area of the
partition, as sign-off counts it. Fill and decap (the kit's CORE SPACER
cells) count as free area. The specification sets 54% at RTL freeze, and we
hold the partition to within two points of it. The band and the count are
kept in ``scripts/partition_utilization.tcl``, which this check and the
floorplan check both read. The check also reports the standard-cell area
without taps, fill or decap, from which the outline is fixed at RTL freeze.

The damaged case removes the eight 256x32 check macros, about 2,800 um2,
which puts utilization near 50%.

Floorplan check
---------------

``make partition-check`` holds the partition database (``PARTITION_DB``,
the placed one in CI) to the floorplan and scan targets: utilization,
macro columns and orientation, keep-outs around the macros, pin order on
the north edge, scan chains and routing layers. The chains are traced from
each ``scan_in`` port through SI pins, buffers and inverters to its
``scan_out`` port. Every missed item prints a ``FAIL`` line, and the script
exits non-zero.

The target fails too, with one exception. While the partition misses the
utilization band, a run in which utilization is the only failing item
passes if ``signoff/pending`` (``PENDING_LIST``) keeps the row
``partition_utilization``, and the target then prints that the utilization
item failed and is accepted as that listed miss. Any other failing item, or
a utilization miss without the row, fails the target. ``make signoff`` runs
the target on the final database, so that the chains are traced after the
clock tree, ECO, split and swap stages have changed the scan nets.

``make partition-check-bad`` damages two copies of the placed partition:

* a mirrored data macro in row 1, two swapped pins, a scan flop in a macro
  halo and a cut at the start of chain 0. The check must name all four
  items, and the target must fail.
* unconnected BUFx24 cells stacked on one buffer's spot, four points over
  the band and nothing else. The target must fail with a copy of the pending
  list without the row, and pass with the row.

Channels
--------

The eight placements are found by their master and sorted west to east. A
channel is the gap between two neighbours over the height that both share.
It may be at most 12 um wide, and no instance of any kind (cell, tap or
fill) may reach into it. The spine band above the partitions is not part of
a channel.

The damaged case moves partition 4 six microns east and one standard cell
into the channel between partitions 5 and 6.

SLVT share
----------

Cells are the standard-cell instances of each level's layout netlist, with
taps, fill and decap left out. Macros and the partition placements are not
cells of the top. SLVT cells are those whose name ends in ``_SL``. The block
counts the partition eight times plus the top's own cells. The partition,
the top's own cells and the block must each stay at or below 28%. A cell
that is neither a kit cell nor a known macro fails the check, because it
could not be classed.

The damaged case makes every third cell of the partition SLVT, 33.3% of the
partition and 30.4% of the block.

Pin order
---------

Every hardened block in the top must be a placement of ``wcb_partition`` in
the same orientation, and there must be eight. For each master in use, every
signal pin must have one shape, on the north edge, and the pins must run
west to east in the order of the partition port table in the integration
notes, bit 0 first. The check also holds the flow's ``pin_order`` list to
that table.

The damaged case mirrors placement 2 and puts placement 6 on a copy of the
master in which ``ing_sel`` and ``ing_data_valid`` have traded places and
``egr_err`` sits on the south edge.

IR drop of both levels
----------------------

The IR-drop limit of 3% per rail is split between the levels, and their
drops add. For each placement and rail, the check adds

* the top's drop at that placement's supply pins, the worst row of the
  placement in the top's voltage file, and
* the partition's worst drop in its own run.

The sum must be at most 3% of the supply. ``SUPPLY_VOLTS`` is 0.70 V, the
typical corner at which sign-off runs its IR check unless its ``[power]``
table names another, so the bound is 21 mV. The partition's run counts only
if its report says that both rails were fed at the points of
``power.sources``, the top's M8 landing points. Fed over all its straps, it
would leave out the drop along the straps between the top's feeds.

The voltage files have the columns ``Instance``, ``Terminal``, ``Layer``,
``X location``, ``Y location`` and ``Voltage``, one row per instance supply
pin. The names of the eight placements come from the top's netlist.

No sign-off IR output exists yet for either level. The check has run on a
hand-made case (``tests/cases/ir_sum``), and on voltage files that
``analyze_power_grid`` wrote from the placed databases, which confirmed the
format only. The damaged cases raise the top's VDD drop at placement 5 to
17 mV and make the partition's report say that VDD was fed over its pins.

Flat timing
-----------

One sta session runs for each mode and corner: ``func`` and ``shift`` at SS
and at FF. Each reads the top's netlist and the partition's netlist, links
the top, reads the top's SPEF and then the partition's SPEF once for each
placement with ``-path``. The kit's Liberty is read for the threshold
flavours that the netlists use, with the macros' typical views. The top's
SDC is read as sign-off reads it: ``SIGNOFF_MODE`` is set both as a Tcl
global (which the top's SDC reads) and in the environment, clocks are
propagated after the SDC, and timing is on-chip variation with recovery,
removal and clock gating checks. The partition's own SDC is not read.

Each session reports setup and hold WNS and TNS, and for each placement the
worst setup and hold path into it and out of it, with the pin that the path
crosses. Paths into a placement are those through its inputs other than
``clk``, and paths out of it those through its outputs. The check fails on
any negative slack, setup or hold, in any session, and when the drivers
without parasitics number more than 1% of the instances, which catches a
SPEF of the wrong design.

Note that the top's port budgets count from the mean clock arrival, and in a
flat run that mean takes in the partitions' registers too. The top's own
ports are therefore timed a little differently than in the top's sign-off
run, which sees the partition as its Liberty view.

The damaged case multiplies the resistance of the partition's ``ing_sel``
net, from the pin to its register, by 3,000 in the SS parasitics. The
worst path into each of the eight placements must then cross ``ing_sel``.

Port budgets
------------

The partition keeps 200 ps of the 1,176 ps cycle on its side of each pin,
counted from the mean clock arrival at its registers (the integration notes,
Partition port budgets). The check takes the ``func`` session at SS and,
for every pin of every placement, the worst setup path that starts or ends
inside the placement:

* input: the period plus the placement's mean clock arrival, less the slack,
  less the pin's arrival
* output: the pin's arrival less the mean clock arrival

The mean is taken over the placement's own registers, and is zero with ideal
clocks. A flat run has no timing point at the pin itself. The pin's arrival
is therefore that of the cell next to it inside the partition, less (for an
input) or plus (for an output) the Elmore delay of the partition's wire
between the two, computed from the partition's SPEF. For an output, the load
outside the pin is the rest of the driver's load. The Elmore delay is an
upper bound on the wire's delay, so that part is not understated. The net
beyond the pin counts on the top's side.

``clk`` is the clock, and ``scan_en`` is held by case analysis in ``func``,
so neither has a budget path. Any other pin without a timed path fails, and
so does a pin that a path crosses in the wrong direction, since its net then
has a second driver outside. The searches run once for all inputs and once
for each placement's outputs, and a pin that they leave out gets a search of
its own.

The damaged case is the one of flat timing. ``ing_sel`` must then fail its
budget in all eight placements.

Metal gaps
----------

The flow's KLayout deck, which sign-off runs for DRC, filters the spacing
rules of M1 to M3 by the lengths of the edges that a marker touches. The
18 nm rule keeps a marker only when all its edges are long (over 36 nm), the
wider rules only when none is, and the 20 nm corner rule drops markers next
to a long edge. A gap under 18 nm between a short edge, such as a line end
or a via pad, and a long edge therefore matches no rule. Sign-off also
runs the deck only in some windows of a large die (140 of 700 on the
partition, a different draw for each --seed).

``make partition-gaps`` and ``make top-gaps`` stand in for those rules. They
read the level's GDS (``PARTITION_GDS`` with top cell ``wcb_partition``,
``TOP_GDS`` with ``beckum_wcb``) and report every pair of facing edges on one
metal layer that is closer than the layer's floor, whatever the lengths of
the edges, between two polygons or across a notch of one. It takes every
metal, not only M1 to M3:

.. list-table::
   :header-rows: 1

   * - layers
     - floor
     - rule in the ASAP7 design rule manual
   * - M1, M2, M3
     - 18 nm
     - M1.S.1, M2.S.1, M3.S.1
   * - M4, M5
     - 24 nm
     - M4.S.1, M5.S.1
   * - M6, M7
     - 32 nm
     - M6.S.1, M7.S.1
   * - M8, M9
     - 40 nm
     - M8.S.1, M9.S.1

The layer numbers are read from the deck's ``input`` lines when the check
runs. Each layer's drawing shapes (datatype 0) are merged, and KLayout's
space check with the projection metric measures the edges that face each
other. Corner-to-corner distances are left to the deck.

The whole die is measured in 20 um tiles with a 2 um border, on 4 threads of
KLayout's tiling processor. Each tile's shapes are clipped at its border,
and a marker belongs to the tile that holds its lower left corner, so that
each place is counted once. A gap longer than the border is listed once,
from its start, and marked as running on past the tile border.

The report goes to ``build/gaps/<top cell>.txt`` with a marker database
(``.lyrdb``) beside it. For each layer it gives the count and the first 50
places by y and x, each with its centre (um), the gap and the lengths of the
two edges (nm). An edge that runs on for more than 2 um past the marker is
given as at least its length there. The report ends with two fixed lines,
``metal gaps: M3 2, total 2`` and either ``metal gaps: PASS`` or
``metal gaps: FAIL 2 gaps under the floor``. The script exits 0 without
gaps, 1 with gaps, and 2 when it cannot measure: a missing file, deck or top
cell, a KLayout error, or a routing layer without shapes (M1 to M5 in the
partition, M1 to M7 in the top), which would point to a wrong layer map.

The targets take gaps as ``partition-check`` takes utilization. A run with
gaps passes only if ``signoff/pending`` keeps the row ``partition_metal_gaps``
(or ``top_metal_gaps``), and it then prints that the gaps failed and are
accepted as that listed miss. A run that could not measure always fails.
Both targets are part of ``make checks``, which ``make signoff`` runs on the
final GDS of both levels.

We ran the check on the kit's RVT, LVT and SLVT cell libraries, with every
cell placed on its own (``make kit-gaps``). No cell has a gap under the
floor, and the closest facing M1 and M2 edges inside the cells are exactly
18 nm apart. On a synthetic layout of 1.07 million kit cells in abutting,
alternately flipped rows, no M1 gap showed between neighbours either. Every
gap therefore counts, with no exception for the kit's own cells.

We chose flat tiles over KLayout's hierarchical (deep) mode by measuring
both, on 4 threads, on layouts built for the purpose from kit cells and
random track wires:

.. list-table::
   :header-rows: 1

   * - layout
     - tiles of 20 um
     - deep mode
   * - partition, 245 x 277 um, 1.07 million cells, 0.71 million wires
     - 61 s, 0.27 GB
     - 114 s, 1.7 GB
   * - top, 2,187 x 313 um, eight such partitions, end zones and band
     - 10.4 minutes, 0.40 GB
     - 5.8 minutes, 5.7 GB

Both modes found the same places, but deep mode listed 62 of the top's
places twice. Tiles of 50 and 100 um took about as long as 20 um on the
partition (65 and 57 s) and 0.68 and 1.7 GB, so we keep 20 um for the memory
it leaves to the layout runs.

``make metal-gaps-bad`` writes a small GDS (``tests/cases/metal_gaps_bad.py``)
with a 30 x 18 nm M3 stub whose 18 nm end faces a long M3 wire 15 nm away and
a 12 nm M2 notch between two 30 nm prongs, beside pairs exactly at the floor
on M2, M3, M4, M6 and M8. The check must fail it on exactly those two places
and pass a copy that holds only the pairs at the floor. It must also stop on
a missing file, a missing top cell and a layout without M1.
``partition-gaps`` must then refuse the bad GDS with a pending list without
the row, accept it with the row, and refuse a missing GDS with the row.
This case takes about 4 s and runs in ``make ci``.

Results on the placed databases
-------------------------------

No level has sign-off layout outputs yet, so the checks have run with
``CHECK_INPUTS=placed`` on the placed partition and the placed top, with
placement parasitics and ideal clocks. The IR sum has run on the hand-made
case only.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - check
     - result
     - figures
   * - utilization
     - pass
     - 54.28% of 61,231 um2; 45,229 cells of 7,519 um2, 7,986 taps of
       233 um2, 26 macros of 25,485 um2
   * - channels
     - pass
     - all seven 8.208 um, no cell inside
   * - SLVT share
     - pass
     - 0% in the partition (45,229 cells), the top (35,437) and the block
       (397,269)
   * - pin order
     - pass
     - 8 placements of ``wcb_partition``, all R0, 646 pins in table order
   * - IR sum
     - pass
     - hand-made case, worst 18.6 mV (2.66%)
   * - flat timing
     - fail
     - ``func`` SS setup WNS -3,270 ps. The worst path into every placement
       is ``rst_n`` from the arbiter's one reset register (-872 to
       -1,661 ps). Hold WNS -10.6 ps at FF in ``func`` and -4.7 ps in
       ``shift``. ``shift`` at SS passes.
   * - port budgets
     - fail
     - 52 of 5,152 pins. 22 inputs are over 200 ps (up to 430 ps), where
       top nets of up to 113 fF without buffers bring edges of 1.6 to
       2.8 ns and raise the registers' setup time. 14 ``scan_out`` outputs
       are over (up to 228 ps). ``egr_grant`` (since removed)
       drove nothing inside the partition in any placement. The eight
       ``scan_out`` pins of placement 7 are crossed the wrong way.

The wrong-way crossings come from the top's database. Eight nets that join
placement 7's ``scan_out`` pins to the top's chain carry the names of the
ports ``scan_out[0]`` to ``scan_out[7]``, while the ports themselves sit on
other nets behind buffers. A netlist written from that database merges each
pair into one net with two drivers.

Macro placement gate
--------------------

Every placement stage of both levels stops (FLW-0111) when a macro is not
fixed, lies outside the core, overlaps another, is off the manufacturing grid,
or has a signal pin whose centre is off a routing track: across the pin
layer's preferred direction, and for a pin on a horizontal layer also on a
track of the layer above, which the pin is left by. The partition's fakeram
pins are 24 nm squares on M4; where they fell between M4 tracks the detailed
router found no path to 57 of them (partition-route-12). The rule replaced
one that held macros to the site and row grid, on which a mirrored fakeram
cannot have its pins on M5 tracks. The partition floorplan keeps macros on
row boundaries, and the top keeps its placements on a 0.432 um grid, a
multiple of the site width and of the M5 pitch.

Seen to fail on a damaged input, run by hand on the partition floorplan
that partition-route-14 starts from: row 0's check macro moved 24 nm east
stops the gate with ``g_row[0].u_row.u_check.u_macro/rd_out[0] at (9.492,
2.220) is off the M5 tracks``.

Run time
--------

.. list-table::
   :header-rows: 1

   * - target
     - time
   * - ``check-utilization``, ``check-channels``, ``check-pin-order``
     - a few seconds each
   * - ``check-slvt``, ``check-ir-sum``
     - under a second
   * - ``flat-timing`` with ``check-port-budgets``
     - about 10 minutes for the four sessions on the placed design (397,477
       instances), 3 minutes a session
   * - ``checks-bad``
     - about 3 minutes, nearly all of it one flat session
   * - ``partition-gaps``, ``top-gaps``
     - about 1 and 10 minutes on the synthetic partition and top of the
       metal gap check; not yet run on a design GDS
   * - ``metal-gaps-bad``, ``kit-gaps``
     - a few seconds each
