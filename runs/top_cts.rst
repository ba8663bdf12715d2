Top clock tree, first builds
============================

The top's clock tree stage (``6_cts``) starts from the placed strip
(``5_dpl``, ``func`` WNS -0.003 ns at SS with ideal clocks) and reads the
partition's views written from the partition's own ``6_cts`` database. Each
build below ran ``make top-cts`` with those views and rebuilt nothing before
the stage. Timing is setup at SS and hold at FF and SS, with placement
parasitics, 5% derates, 35 ps of setup uncertainty and a 10 ps hold margin.
The records of commit 2c32fdc called the build numbered top-cts-5 here
"top-cts-1".

The stock tree
--------------

The first build (top-cts-1) used the stock tree builder. It put the eight
partitions on a macro tree and the registers on an H-tree across the whole
strip::

   [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 6685 sinks.
   [INFO CTS-0102]  Path depth 11 - 11
   [INFO CTS-0102]  Path depth 21 - 25
   [INFO RSZ-0048] Inserted 49 buffers in 15 nets.
   [INFO CTS-0036]  inserted 7 delay buffers

Setup repair stopped at -232 ps (``RSZ-0062``, 877 endpoints left) and hold
repair at -452 ps after 8,825 buffers (``RSZ-0060 Max buffer count
reached``), with 5,983 hold endpoints at its start, most of them scan inputs
in the arbiter.

We rebuilt the same tree in a scratch session to measure it. The registers
arrived between 1,198 and 1,794 ps at SS (mean 1,403 ps) and between 677 and
1,088 ps at FF. The H-tree puts a buffer every 46 um and spreads its leaves
evenly along the strip, but half of the registers (3,307) stand in the 85 um
east zone. Most of the east zone's clusters were therefore wired to leaves
far to the west, and ``repair_clock_nets`` strung repeaters along those
wires. The latest register shows it::

   u_arbiter.fifo_entry[3][143]_reg  (2059.5, 181.2)  ss 1793.8
   clkbuf_leaf_251_clk_regs          (2095.8, 182.2)  ss 1710.7
   wire8189 ... wire8194             (2037.8 to 1360.7)
   clkbuf_5_21_2_clk_regs            (1254.0, 263.2)  ss 1100.5

Flops of one chain in the east zone hung from branches up to 580 ps apart,
which is the scan hold of the arbiter. The partition pins arrived at 804 to
1,011 ps, so the registers' mean was 392 to 599 ps after them, against the
408 ps that the views ask for.

The tree now
------------

``cts.tcl`` builds the trunk itself and leaves only the register groups to
the tree builder:

* The trunk is a binary tree of BUFx16f along the spine band, with its root
  under the clock pin and its eight leaves above the partitions' clock pins.
  Each node lies midway between the pins of its two halves, so every path is
  858.8 um long and has eight buffers (one every 122.7 um). Each partition's
  clock pin hangs straight from its leaf.
* Registers are grouped where they stand more than 20 um apart along the
  strip (19 groups: the two end zones, the two spine stages, the mid-strip
  registers and 14 small groups of credit, grant and reset registers). The
  two end zones are cut into four bands each, by height, which makes 25.
  Each group has a BUFx12f tap at the nearest leaf, and
  ``clock_tree_synthesis -clk_nets`` builds a tree on each tap net.
* The taps are balanced against the partitions' registers: the target is the
  latest of each partition pin's arrival plus the view's insertion (the mean
  of its four clock tree path values, 407.7 ps at SS and 199.6 ps at FF) and
  each group's mean arrival. BUFx4 pads (32 ps at SS) go in front of each tap,
  and the last two pads of each tap then take the cell, among seven of
  different delay, that lands nearest the target. The whole tree is fixed
  before repair.

Two tool traps were met on the way. The tree builder clones a tap buffer
whose registers lie apart, as it does a clock gate, and builds no tree on the
clone (``clonenet_1_clk_tap_regs_2`` took 116 of 117 registers), so the
trunk and taps are legalized and fixed first. Pads stacked on one spot and
legalized only at the end came out up to 78 ps late, so each round of pads is
legalized before it is measured.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - register latency at SS, mean (min to max)
     - register mean less partition pin, SS / FF
     - ``func`` WNS / TNS (ns)
     - hold buffers, hold WNS
   * - top-cts-1
     - stock tree
     - 1,403 (1,198 to 1,794) ps
     - 392 to 599 / 219 to 377 ps
     - -0.232 / -61.8
     - 8,825, -0.452 ns (stopped)
   * - top-cts-2
     - own trunk, leaves every sixteenth of the strip, one tap per group
       (scratch session)
     - 1,142 (1,120 to 1,164) ps
     - 379 to 415 / 202 to 226 ps
     - -0.078 / -15.1
     - 827, +9 ps
   * - top-cts-3
     - leaves above the partition pins, taps at the leaves
     - 1,044 (1,019 to 1,064) ps
     - 404 to 409 / 231 to 235 ps
     - -0.109 / -3.7
     - 641, +9 ps
   * - top-cts-4
     - partition pins on the leaves, pads trimmed
     - 1,020 (1,004 to 1,036) ps
     - 402 to 408 / 230 to 235 ps
     - -0.077 / -10.0
     - 695, +9 ps
   * - top-cts-5
     - end zones in four bands, hold repair on HB1 and HB2 only
     - 1,023 (1,013 to 1,035) ps
     - 405 to 411 / 231 to 236 ps
     - -0.063 / -12.7
     - 1,874, +8 ps
   * - top-cts-6
     - second setup pass after hold repair
     - as top-cts-5
     - as top-cts-5
     - -0.060 / -10.9
     - 1,874, +9 ps

Before repair, the repair's own first lines read -0.328 ns over 2,014 setup
endpoints and -0.555 ns over 5,983 hold endpoints on the stock tree, and
-0.173 ns over 706 and -0.150 ns over 1,353 on the tree of top-cts-6. Its
worst hold is now an input path (``rst_n`` to ``rst_port_reg``), not a chain.

Latencies are the mean of early and late arrival at each corner, with the
constraints' derates. In top-cts-6 the registers span 1,013 to 1,035 ps at SS
(5% to 95%: 1,017 to 1,029 ps) and 617 to 651 ps at FF. The partition pins
arrive at 612 to 618 ps at SS and 403 to 408 ps at FF, all within 6 ps of
each other.

Top-cts-3 showed why hold repair is held to the small delay cells. It put an
HB4 on ``out_ready``, whose short and long paths share the port's net::

   ^ out_ready (in)                  30.7   1730.2
   ^ hold9156/Y (HB4xp67_ASAP7_75t_R) 159.1  1889.4
   ^ _24060_/Y (AND2x2_ASAP7_75t_R)  106.4  1995.8
   ...
     -108.504   slack (VIOLATED)     u_arbiter.free_places[2]_reg/D

With HB1 and HB2 only, and the end zones in bands, it needs 1,874 buffers
against 695 in top-cts-4. Of the 1,874, 735 drive a scan input and 306 a
data input, and the other 833 stand further up the same paths. The second
setup pass keeps them (``-skip_buffer_removal``) and took the worst path
from -63.8 to -61.5 ps before legalization. The stage took 845 s and 967 s
in its last two runs. The tree takes about two minutes, and most of the
rest is the two setup passes.

Across the partition boundary, after repair (``reports/6_cts_clock.rpt``):

.. list-table::
   :header-rows: 1

   * - direction
     - worst setup at SS
     - worst hold at FF
   * - into the partitions
     - -24.5 ps, ``segment_inject_mode[2]_reg`` to ``g_part[3]`` ``cfg_inject``
     - +32.2 ps, ``segment_shared[378]_reg`` to ``g_part[3]``
   * - out of the partitions
     - -2.9 ps, ``g_part[0]`` to ``g_part[0].ready_report_reg``
     - +11.6 ps, ``g_part[7]`` to ``arbiter_credit[2]_reg``

What is still open
------------------

* ``func`` WNS is -0.060 ns against the trial bound of -0.059 ns. Of the 398
  failing endpoints, 317 are ``out_ready`` paths into ``out_data``,
  ``out_desc``, ``fifo_count`` and ``read_pointer``, 58 are the FIFO's write
  enable from ``egress_valid_reg``, and 23 are spine, reset and credit paths.
  Port budgets count from the register nearest the mean arrival, and
  OpenSTA gives that reference pin's clock path no reconvergence credit, so
  the derates act on the whole latency on both sides of a port path: about
  130 ps at a latency of 1,023 ps. ``out_ready`` takes a 590 ps input delay
  in the constraints (the specification names 590 ps for the drain request
  only), which leaves about 380 ps for its seven to nine logic levels. In
  the RTL ``out_free = !out_valid | out_ready`` enables all 306 output
  registers and the FIFO pointers. Selecting between precomputed next
  values with ``out_ready`` late would shorten that cone. Neither file was
  changed here.
* The latency cannot go much lower: the partitions need their pins 408 ps
  before the registers, and the trunk takes 613 ps at SS to reach them.
  Stages of 100, 165 and 245 um, BUFx12f, BUFx24 and an inverter trunk were
  tried and were no faster.
* At FF the registers' mean is 231 to 236 ps after the partition pins,
  against the views' 200 ps, because the taps, pads and register trees scale
  from SS to FF by about 0.57 and the partition's own tree by 0.49. The
  partitions' registers are about 33 ps early at FF. The boundary paths
  still meet hold (above).
* Worst hold is +9.3 ps at FF. Hold repair reached its 10 ps margin, and the
  second setup pass took 0.7 ps of it.
* ``report_clock_skew`` gives 546.5 ps of setup skew because it counts the
  partition clock pins, which are early by design, as sinks.
* ``global_route.tcl`` and the later stages open ``6_cts`` without
  ``::clock_tree_built``, so their port budgets count from the clock edge and
  not from the mean arrival. The reference register also depends on when the
  constraints are read: read before the parasitics are estimated, the same
  database picks another register and reads -0.050 ns. The stage reads them
  after the estimate, as sign-off does after extraction.
* The scan stitch was not changed. With the chains' neighbouring flops on one
  group's tree, shift hold no longer runs into the buffer limit.
* Not run: global route and later stages, and sign-off.

Top-cts-7: a trial on the RTL of 568a399
----------------------------------------

Before the top was laid out on the RTL of 568a399 (the port registers
cleared a stage ahead from the reset's half copies), its placement and
clock tree were tried on views of partition-route-24's ``6_cts`` database,
which has its clock tree but no route, with the floorplan of 49b8fb3 at 6
threads, beside that partition's route: ``make TOP_THREADS=6
PARTITION_VIEW_SOURCE=build/wcb_partition/6_cts.odb top-cts``. Placed on
these views the top read -0.089 ns (TNS -0.212 ns, func at SS, ideal
clocks), its worst path partition 4's ``egr_page_buffered`` into the
arbiter's ``buffered_seen[4]_reg`` across about 900 um of buffers. After the
tree it reads -0.0001 ns (TNS -0.0001 ns, ``merged_in[487]_reg``) with hold
+0.010 ns, after 1,550 hold buffers; the partitions' clock pins stand 36 to
47 ps before the balance target at SS. The clock-arrival spread of the port
registers was not measured; sign-off's clock check on the laid-out top
will give it. The trial's views differ from the final partition's, so
these figures only show that the tree stage builds on this RTL.
