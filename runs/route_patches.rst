Router patches lost to extraction
=================================

Partition-signoff-4 found about 20,000 V1 enclosure errors (``V1.M2.EN.2``)
spread evenly over the partition, 3,549 M2 and M3 corner spacing errors, and
in its routing check 21,285 M2 minimum-area and 9,189 corner spacing markers
on M2 to M4, about as many as on route-18. The detailed router's own last
report (``8_drt_drc.rpt``) had 612 markers, none of them minimum area or
corner spacing, and nearly all in the crowded spot over the first channel.

Cause
-----

The router meets those rules with short rectangle patches on the nets'
wires: 95,633 in route-19's ``8_drt.odb`` (58,433 on M2, 24,956 on M3, 11,678
on M4, 489 on M5), counted as ``) RECT (`` in the DEF of each database. The
ECO stage extracted the routed database in OpenRCX and later saved that same
database as ``8_eco``. The extraction encodes every net's wire again and keeps
no patch:

.. list-table::
   :header-rows: 1

   * - database
     - router patches
   * - ``8_drt.odb``, router output
     - 95,633
   * - ``8_drt.odb`` after ``extract_parasitics`` alone
     - 0
   * - ``8_eco.odb``, ``9_final.odb`` and ``9_final.def``
     - 0

The sign-off markers stand on the lost patches. Of the V1 enclosure markers
20,339 of 20,353 lie on a lost patch's via, and of the M2 minimum-area
markers 21,260 of 21,285 inside a lost patch; every corner spacing marker is
within 15 nm of one. Moved 0.5 um east, the same markers meet 127 and 136
patches. Most M2 patches sit on a VIA12 stacked under a VIA23, where a pin
goes straight up to M3 and the only M2 is the two via pads (504 nm2 against
the rule's 666 nm2, and exactly 5 nm of M2 past the cut). The corner spacing
patches stretch one via pad until it overlaps its diagonal neighbour by 1 nm,
so that the pair is checked as a parallel run, which it meets.

The same order stood in the top's ECO stage, so top-route-5 lost its patches
in the same way.

Fix
---

- The route stage renames the nets that share a cell's name, saves
  ``8_drt.odb``, and only then extracts it into ``8_drt.spef``.
- The ECO stage reads that SPEF and never extracts before it saves. After
  its save it extracts the new layout into ``8_eco.spef`` for the swap stage.
- The swaps moved into a stage of their own (``8_vt``), which reads
  ``8_eco.spef``.
- The final stage stops when its DEF holds no router patch (``FLW-0907``).
  On route-19's old ``9_final.def`` it stops; on the router's own DEF it
  counts 95,633 patches.

On a copy of route-19's ``8_drt.odb``, ``drt::check_drc`` over two boxes away
from the crowded spot gave 3 and 4 markers on the router's output and 33,492
and 34,497 after the extraction. The swaps on the SPEF read from a separate
session made the same 420 LVT swaps as the old stage (setup -95.6 ps before,
+5.0 ps after) and kept every patch.

Also seen and not followed: the 9 database wires that sign-off's LVS check
finds missing from route-19's GDS fall on the y values of 9 KLayout warnings
("Joining path ... short-edged begin or end segments") in the old stream,
where the encoded-again wires joined a 3 nm segment into a longer path.
Streaming the router's own DEF gives no such warning.

Result
------

Route-19's detailed route was taken through the new end of the route stage,
the swap stage and the final stage (partition-route-19b; no ECO edits) and
signed off whole (partition-signoff-5):

.. list-table::
   :header-rows: 1

   * - sign-off item
     - partition-signoff-4
     - partition-signoff-5
   * - drc V1.M2.EN.2
     - 20,353
     - 0
   * - drc M2.S.6 and M3.S.6
     - 584 and 2,965
     - 0 and 0
   * - drc, all judged rules
     - 23,961
     - 50, all but one in the crowded spot
   * - routing, minimum area on M2
     - 21,285
     - 0
   * - routing, corner spacing on M2 to M4
     - 912, 5,881 and 2,396
     - 0
   * - routing, all markers
     - 35,997
     - 622 (166 shorts)
   * - LVS, database wires missing from the GDS
     - 9
     - 0
   * - LVS shorts
     - 58
     - 57
   * - verdict
     - FAIL, 21 passed
     - OPEN, 23 passed

What is left is the router's own 612 markers in the crowded spot over the
first channel's mouth. The top-signoff-4 run on top-route-5 (made before
this fix) shows the same classes at the top: 95,574 V1 enclosures and 36,200
M2 minimum-area markers. The drc check runs the deck on a fifth of the
windows (140 of 700 in the partition), so the counts are of that sample.
