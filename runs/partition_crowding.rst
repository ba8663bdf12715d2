Partition routing spot: pin crowding over the first channel
============================================================

What partition-route-18 left
----------------------------

Read from partition-route-18's reports and databases (``8_drt_drc.rpt``,
``7_grt_congestion.rpt``, ``8_eco.odb``) with small OpenROAD and Python
scripts in this session.

- The detailed router's last pass left 1,218 markers. 369 of them fall in
  the 5 um bin at x = 40 to 45 um, y = 230 to 235 um; 206, 201, 138 and 77
  in the four bins around it (x = 35 to 50 um, y = 225 to 235 um). Most are
  end-of-line keep-out, shorts and spacing on M2, M3 and M4 (151, 138 and
  133 end-of-line keep-out markers on M4, M2 and M3 in that spot, 119 and
  112 shorts on M3 and M2), and cut spacing on V3.
- The spot lies 8 to 18 um above the top of the macro columns (214.7 um),
  over the first channel's mouth, and under the ingress data pins
  (``ing_data`` at x = 13 to 61 um on the north edge). It is not at the
  mouth itself: the buffers that split nets for each channel stand 1 um
  above the columns, below the spot.
- The global router saw 155 overflowing gcells, 119 of them clock leaf
  nets over the gaps between stacked macros (capacity 0), and about 20
  in the spot (horizontal, capacity 17, usage 18).
- Cells in the spot (x = 35 to 50 um, y = 220 to 240 um, 300 um2): 1,392,
  among them 302 long-wire repeaters, 239 XNOR2x2 and 228 AND3x1 gates
  (the injection mask decode and the ECC encoders of the write stage), 90
  write-bus registers, 72 hold buffers. The nets named most often in the
  spot's markers are the write-bus nets (``row_write_data``), the decode's
  internal nets and the two injection decode trees (``fanout_tree_9``,
  ``fanout_tree_10``).
- Signal pins per 5 um bin of the band near the spot, from ``8_eco.odb``:
  200 to 250 in most bins (8 to 10 a square micron), 345 to 521 in the
  spot's bins (14 to 21 a square micron). The bins' cell area stood at
  about 60% after the area-based padding of partition-route-18, which had
  taken the worst bin down from 95% without moving the markers.

Cause, as read
--------------
The markers follow the pin density, not the cell area: the write stage
packs many small gates with three pins each and many local nets into the
spot, and the global router's share of M2 and M3 (75% and 90% of their
tracks) is far more than is left there once pin access and the local nets
take theirs, so its guides crowd the spot with through-routes that the
detailed router cannot place.

Changes for partition-route-19
------------------------------
- The padding before each legalization (detailed placement and the tree
  stage) also counts signal pins: a 5 um bin whose pins exceed 12 a square
  micron of free area is padded as far as the pins ask, like a bin over
  55% of its area. At detailed placement this padded 11,583 cells in 177
  bins (8,802 in 144 on partition-route-18), at the tree stage 18,308 in
  248 (13,398 in 193).
- Every input port gets a BUFx2 at its pin in the tree stage, ahead of the
  hold delay cells (sign-off's port_buffers item: 207 inputs met logic
  directly on partition-route-18). 316 were added.
- Once the tree is built, the stages no longer move registers and clock
  gates over their channel: partition-route-18's global-route stage had moved
  ``row_write_select[5]_reg`` 45 um from its leaf buffer (its clock slew of
  81 ps at TT in partition-signoff-3).

partition-route-19 starts from partition-route-18's global placement, so the
RTL, synthesis, floorplan and chains are the same.

A first global route with half of M2 and M3 held back in the 113 bins over
12 pins a square micron (set_global_routing_region_adjustment) was stopped:
the router then counted 17.9 million M2 resources against 1.1 million
without it, reported 1,730 overflowing gcells against 216, and the estimate
before repair read -0.533 ns against -0.201 ns. The call does not do here
what its name says, and it was taken out; the global route runs as on
partition-route-18.

partition-route-19 through global route
---------------------------------------
- Detailed placement: -0.042 ns at SS (partition-route-18: -0.044 ns).
- Tree stage: -0.045 ns, TNS -0.386 ns (-0.012 and -0.170 ns): the worst
  paths are inputs through the new pin buffers (``egr_credit`` to
  ``credit_q_reg``, a BUFx2 driving 14.6 fF, and ``ing_data`` into
  ``data_q``). No hold delay cell could be added on an input (117 on
  partition-route-18): none kept the 60 ps of setup slack that one asks.
- Global route before repair: -0.193 ns, hold -0.048 ns (-0.201 and
  -0.071 ns), 209 overflowing gcells (216); after repair -0.060 ns on two
  endpoints (ECC decode check registers, TNS -0.091 ns), hold -0.056 ns
  (-0.003 and -0.063 ns), 148 overflowing gcells (162).

partition-route-19 detailed route and ECO
-----------------------------------------
Markers after each of the six passes, and in the spot (x = 25 to 55 um,
y = 210 to 245 um), against partition-route-18:

.. list-table::
   :header-rows: 1

   * - pass
     - route-18
     - route-18 in the spot
     - route-19
     - route-19 in the spot
   * - 0
     - 27,845
     - 
     - 27,613
     - 
   * - 1
     - 7,663
     - 2,100
     - 7,369
     - 1,884
   * - 2
     - 6,694
     - 2,399
     - 6,730
     - 2,071
   * - 3
     - 2,103
     - 1,480
     - 1,762
     - 1,203
   * - 4
     - 1,645
     - 1,277
     - 891
     - 728
   * - 5
     - 1,218
     - 1,015
     - 612
     - 509

The spot still holds most of the markers, at half the count. The ECO stage
read -0.096 ns (TNS -0.93 ns) and hold -0.063 ns on the extracted layout and
swapped 420 cells to LVT, after which setup read +0.005 ns.

What each stage adds to the spot (partition-route-20)
-----------------------------------------------------
Read from partition-route-20's databases (``5_dpl`` to ``8_vt``) with small
OpenROAD scripts in this session: signal pins and cell area in each 5 um bin
of the band over the first channel, and the cells that each stage adds to the
region x = 30 to 55 um, y = 220 to 240 um.

- After detailed placement the worst bin there (x = 40 to 45 um,
  y = 230 to 235 um) holds 13.0 signal pins a square micron and 37% of its
  area. After the tree stage it holds 20.7 and 64%, and 21.4 and 67% in the
  final database; its neighbour at x = 35 um, y = 225 um goes from 13.4 and
  40% to 18.8 and 62%. Global route and the ECO add almost nothing there.
- The tree stage adds 330 cells to the region: 190 long-wire buffers
  (``wire*``, 183 of them BUFx3), 96 hold delay cells (HB4xp67), 9 leaf
  clock buffers and 24 other cells; in the worst bin alone 41 new long-wire
  buffers, and 30 cells moved up from the bin below.
- The long-wire buffers are the corners of nets that climb the first
  channel from repeaters at y = 80 to 177 um and turn east in the band to
  loads at x = 64 to 101 um (``wire2386``: driver ``wire2387`` at
  38.6, 109.4 um, load ``wire2385`` at 77, 218 um). Each such buffer is
  wired into one channel only, so the band rule of ``lift_stray_cells``
  moves it over that channel, and the detailed placer packs them all over
  the channel's mouth.

Trial partition-route-21a, to global route
------------------------------------------
From a worktree at 782ee24 (stage times at 6 threads beside the top's
detailed route), the partition's flow from its grid stage
(partition-route-20's synthesis, floorplan and grid) with one change: a cell
lifted out of a channel into the band goes to the median x of its signal
pins, not to its own x. Detailed placement -0.044 ns (route-20: -0.042 ns),
tree stage -0.041 ns (-0.045 ns), global route -0.015 ns (-0.018 ns) with
140 overflowing gcells (158). The spot did not change: 20.5 pins a square
micron and 63% in the worst bin after the tree stage. The corner buffers
stand in the band already when the rule runs, and the band rule, not the
lift, puts them over the mouth.

Trial partition-route-21b, to global route
------------------------------------------
As 21a, and the band rule leaves out a corner buffer: a cell that is not on
the clock and whose signal pins have their median x more than 5 um outside
its channel goes to that median x instead of over the channel. Detailed
placement -0.004 ns, tree stage -0.043 ns (TNS -0.341 ns), global route
-0.044 ns (TNS -0.097 ns).

- The spot emptied: after the tree stage the worst bin over the first
  channel holds 13.6 signal pins a square micron and 41% of its area (20.5
  and 63% in 21a), and no bin from x = 20 to 70 um holds more than 17.2
  pins a square micron. The bins east of it, at x = 50 to 65 um,
  y = 225 um, went to 63 to 74% of their area.
- Global route overflowed in 242 gcells (140 in 21a, 158 in route-20), 122
  of them the clock leaves' crossings of the gaps between stacked macros as
  before. The spot's share fell from 12 gcells to 8, but 56 new ones stand
  at x = 140 to 200 um, y = 210 to 230 um, over the read side's channels,
  on repair buffer nets, channel split nets and the assembler's half data:
  corner buffers of those channels, moved along the band, now crowd the
  band's horizontal tracks there.

Trial partition-route-21c, to global route, taken into the flow
----------------------------------------------------------------
As route-20's flow (21a's lift reverted), and the band rule leaves a corner
buffer (as in 21b) off its channel only when the 5 um bin over the channel
that it would go to already holds more signal pins than the padding's limit
of 12 a square micron (300 in the bin), counting the cells moved so far.
Detailed placement -0.043 ns, tree stage -0.045 ns (TNS -0.364 ns), global
route -0.014 ns (TNS -0.014 ns; route-20: -0.018 and -0.035 ns) with 145
overflowing gcells (158), 117 of them the clock leaves' crossings of the
gaps between stacked macros.

- After the tree stage the worst bin over the first channel holds 13.5
  signal pins a square micron and 41% of its area (20.7 and 64% on
  route-20); no bin from x = 20 to 70 um, y = 205 to 250 um holds more than
  17.9 (x = 40 um, y = 225 um).
- Of the 24 overflowing gcells that are not clock crossings (30 on
  route-20), 8 lie in the 20 by 10 um area over the first channel's mouth
  (12 on route-20), and none of 21b's new ones over the read side's
  channels appear.

The rule is in ``channels.tcl`` from this commit on. It was judged at global
route. Its detailed route was started beside the top's sign-off run and
stopped by the kernel's out-of-memory killer two minutes into its first
pass, at 23 GB (the route-20 route peaked at 31.8 GB), so its marker count is
still to be seen. The reason for the band rule stays:
on partition-route-5 the global router took such wires down over the column
and then across.
