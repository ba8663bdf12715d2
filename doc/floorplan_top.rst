Top floorplan
=============

The top level is a strip of eight partitions in a row, all placed R0, with
partition 0 at the west end. A spine band of 39 um runs along the north edge over
the whole row and carries the spine stages, the merge slices and the mid-strip
control registers. Plain channels separate the partitions. The west end zone
holds the ingress router and the configuration registers next to the host
DMA pins, and the east end zone holds the drain arbiter and the egress FIFO
next to the flash back end's pins. The clock, the reset and scan enable enter
at the north centre.

The scripts find every object by query: the partitions by their master, the
stage registers by the partition pins that they drive or are driven by, and
the router and arbiter registers by their RTL names.

Outline
-------

The outline follows from the partition outline, which we take from the
partition's floorplan database, not from the plan.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - partition outline
     - 244.890 x 277.020 um
     - partition floorplan at 50% utilization, macros with their pins on
       routing tracks (the plan assumed 212 x 260 um)
   * - offset grid
     - 0.432 um
     - common multiple of the M5 pitch (0.048 um) and the site width
       (0.054 um), so all eight placements see the same tracks
   * - partition pitch
     - 253.152 um
     - 244.890 um plus the 8 um channel, rounded up to the offset grid
   * - channel
     - 8.262 um
     - pitch less partition width, under the 12 um limit
   * - west zone
     - 85.104 um
     - 85 um rounded up to the offset grid
   * - partition row
     - 2,016.954 um
     - 8 x 244.890 + 7 x 8.262
   * - east zone
     - 85.158 um
     - 85 um, strip width rounded up to the offset grid
   * - strip
     - 2,187.216 x 312.660 um
     - 7:1, the height rounded up to whole rows (0.27 um)
   * - spine band
     - 34.560 um
     - core top less partition top, at least 15 um
   * - core margin
     - 0.54 um north and south
     - two rows, so the outermost rails keep their vias

The strip is longer than the plan's 1,925 um because the partition came out
35 um wider than planned (it is sized at 50% utilization, see the
specification). The channels are at their planned width, so the extra length
comes from the partitions alone. The height follows the 7:1 outline, and the
band takes what the partitions leave. With the plan's 15 um band the spine's
horizontal layers overflowed by 20,738 in a three-pass global route of the
placed and clock-built top (M6 11,392, M4 6,207, M2 3,114), all of it between
y = 245 um and the north edge. About 680 nets cross the strip at any point
(665 at x = 600 um, 678 at 1,000 um, 682 at 1,600 um, most of them repeater
nets of the two buses), which is what the plan counted, but the 15 um band and
the north 30 um of the partitions' M6 could not hold them with their
repeaters. The overflow figures are those of top-place-12 (the partition's route-7
views, a 43 um band); the outline is that of top-place-13, on the views of
partition-route-11's tree.

Rows exist only in the end zones and in the band. ``cut_rows`` removes them
under the partitions with a 1.08 um halo, and the row pieces left in the
channels are deleted. Each channel also carries a hard placement blockage
over its full height below the band.

End zones
---------

The first synthesis of the top gave 24,655 cells of its own, and the current
RTL gives 24,541 (the plan estimated 16,000), with 3,457 um2 of cell area
with plain flops and about 3,940 um2 once the 6,662 flops become scan flops.
The zone groups (below) take 5,270 cells into the west zone (router and
configuration registers) and 14,967 into the east zone (arbiter with its
egress FIFO of 8 x 306 bits, the east egress stage and the output
registers).

After detailed placement the cells (taps left out) fill the zones and the
band as follows:

.. list-table::
   :header-rows: 1

   * - area
     - cells
     - cell area
     - row area
     - utilization
   * - west zone
     - 5,521
     - 1,007 um2
     - 23,340 um2
     - 4.3%
   * - east zone
     - 15,612
     - 2,341 um2
     - 23,340 um2
     - 10.0%
   * - spine band
     - 14,304
     - 2,193 um2
     - 27,445 um2
     - 8.0%

The zones keep the plan's 85 um. Their cell area alone would fit in 9 um
(west) and 21 um (east) at 40% utilization. We have not narrowed them yet,
because the first routed run has to show how much room the 331 west-edge
and 330 east-edge pins and the two 300-bit buses need to turn into the band.
Narrowing both zones to 30 um would shorten the strip by 110 um.

Spine band and stage registers
------------------------------

The band holds every top cell that is not in an end zone. The floorplan
finds the pipeline registers that the plan places and holds them there:

.. list-table::
   :header-rows: 1

   * - group
     - place
     - cells
     - found from
   * - ``spine_23``
     - 60 um of band centred on the channel between partitions 2 and 3
     - 629
     - registers behind the ``ing_``/``cfg_`` pins of partitions 3 to 5 and
       behind the next stage, and after the merged ``egr_`` pins of
       partitions 0 to 2
   * - ``spine_56``
     - 60 um of band centred on the channel between partitions 5 and 6
     - 622
     - the same for partitions 6 and 7, and 3 to 5
   * - ``mid_strip``
     - 60 um of band centred on the channel between partitions 3 and 4
     - 26
     - page reports of partitions 0 to 3, credits of partitions 4 to 7, and
       the beat credit registers of partitions 0 to 2
   * - ``west_zone``
     - the whole west zone
     - 5,270
     - ``u_router`` and ``u_config`` by name, and the router output
       registers behind partitions 0 to 2 and behind the first spine stage,
       with the logic in front of them
   * - ``east_zone``
     - the whole east zone
     - 14,967
     - ``u_arbiter`` and ``arbiter_credit`` by name, the
       registers after the merged ``egr_`` pins of partitions 6 and 7, and
       the registers behind the east edge's outputs, with the logic in
       front of them

The three band groups are registers only. They are set out in their boxes in
name order, every other slot along each row, and stay fixed through global
placement. The two zone groups are fences during global placement. The
logic that they take in front of their registers stops at the cells wired to
a partition pin. Those cells
(merge slices and drop buffers) stay free, so the placer puts them at their
partition's drop.

We arrived at this after two failures. The global placer ignores inclusive
regions (612 of the 620 ``spine_23`` registers ended outside their box), and
it diverges on fences as small as the band boxes, because it counts the
channel blockages as fixed area inside every fence (15,491 um2 against
842 um2). The detailed placer then stopped inside the zone fences
(DPL-0017), so the fences are dropped once global placement has put the
zones' cells in place, and detailed placement legalizes without them.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - ports
   * - west
     - M4
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_data``, ``in_desc``,
       ``scan_in``
   * - east
     - M4
     - ``drain_valid``, ``drain_ready``, ``out_valid``, ``out_ready``,
       ``out_first``, ``out_last``, ``out_err``, ``out_data``, ``out_desc``,
       ``scan_out``
   * - north, 20 um at the centre
     - M5
     - ``clk``, ``rst_n``, ``scan_en``

The buses keep their bit order. Pins stand at least two tracks apart and
20 um from the corners.

Spine tracks
------------

The spine runs east to west on M6 over the band and over the partitions' own
50 um north band, where the partitions route nothing above M5, and on M4
inside the band. ``scripts/count_spine_tracks.tcl`` counts the tracks on the
first floorplan with its power grid (``make top-tracks``). A track counts as
lost along the whole spine when a supply shape comes within spacing of it
anywhere between partition 0 and partition 7. M2 in the band is left to cell
pins and rails.

.. list-table::
   :header-rows: 1

   * - layer and span
     - tracks
     - lost to supply
     - free
   * - M6, band and north band (65.1 um)
     - 1,018
     - 102
     - 916
   * - M4, band (15.1 um)
     - 315
     - 105
     - 210
   * - spine
     -
     -
     - 1,126

The wires are counted from the synthesized netlist. A signal through buffers
and inverters counts as one wire. Stage registers sit where the floorplan
set them out, the zone groups at their zone's centre, a cell wired only to
one partition's pins at that partition's drop, and every other cell takes
the mean position of the wires it touches.
A wire crosses a cut down the middle of a channel when it has pins on both
sides.

.. list-table::
   :header-rows: 1

   * - cut (partitions)
     - wires
     - use of free tracks
   * - 0 | 1
     - 660
     - 58.6%
   * - 1 | 2
     - 972
     - 86.3%
   * - 2 | 3
     - 664
     - 59.0%
   * - 3 | 4
     - 971
     - 86.2%
   * - 4 | 5
     - 978
     - 86.9%
   * - 5 | 6
     - 671
     - 59.6%
   * - 6 | 7
     - 980
     - 87.0%

The plan expected about 680 wires at every cut, and the cuts at the spine
stages and next to the west zone agree with it. At the other cuts about 300
more wires cross, because flattened synthesis rebuilds each segment's merge
slices into three-input OR gates that take the egress outputs of three
partitions at once. One of those partitions' 306 egress wires then runs past
its neighbour's drop to reach the gate. The count fails its own limit of 80%
of the free tracks at those cuts. Keeping ``wcb_egress_mux`` as its own
module in synthesis restores one two-input slice per partition and the
plan's count.

Each partition has 646 signal pins spread over 225.8 um of its north edge,
which has 3,527 M7 tracks for the drops.

Power grid
----------

The top's own rows have M1 and M2 rails and M5 straps (0.12 um wide, in pairs
every 5.4 um), as the platform grid has. M6 and M7 carry no straps, since they
belong to the spine and the drops. Above them an M8 and M9 mesh carries both
supplies over the whole strip. Its M9 stripes are the block's supply pins,
where the chip's bumps land.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per net
     - VSS centres
     - VDD centres
   * - M8
     - east-west
     - 1.6 um
     - 12.5 um
     - y = 14.54 + 12.5 k um
     - y = 18.54 + 12.5 k um
   * - M9
     - north-south
     - 1.6 um
     - 50 um
     - x = 20.0 + 50 k um
     - x = 24.0 + 50 k um

VDD and VSS stripes run in pairs 4 um apart. M8 has a quarter of the M9
pitch because the partition's IR run is fed only where M8 lands on its
0.12 um M5 straps, and the drop along a strap between two feeds grows with
the square of their distance. With a 50 um pitch the partition's band
dropped 1.6 to 2.1% away from the directory tables (partition-signoff-1),
and 0.9% on VDD and 1.3% on VSS with 25 um (partition-ir-1), against the
partition's 1%. The pairs that lie inside the band feed its rows through the
band's M5 straps. Stacked vias join M5 to M8 wherever an M8 stripe crosses an M5 strap,
both over the end zones and band and over the partitions, whose supply pins
are their M5 straps. Every via array above M5 uses a cut pitch of 0.114 um,
which meets the V6 and V7 spacing (45 nm) and the V8 spacing (57 nm).

The M8 stripes land on each partition's straps at the same heights in all
eight placements, measured from the partition's origin:

* VSS at y = 14.0 + 12.5 k um, 21 heights up to 264.0 um
* VDD at y = 18.0 + 12.5 k um, 21 heights up to 268.0 um

These are the feed points of the partition's own IR-drop run.

The via stacks under the M8 pairs over the spine block M6 tracks. At a 50 um
pitch two pairs cost 102 tracks, which is in the count above. The 12.5 um
pitch puts about four times as many pairs over the spine, and the count has
not been taken again.

Known limits
------------

* The partition views are abstracts of the placed partition before its
  clock tree exists, written without their clock tree path arcs. With the
  typical-only SRAM views inside, every top timing figure that crosses a
  partition pin is an estimate.
* The track count fails its 80% limit at four cuts until the merge slices
  stay one per partition.
* Clock tree, routing and IR drop of the top have not been run.
