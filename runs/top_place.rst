Top placement, first runs
=========================

The top synthesizes to 24,549 cells of its own (6,662 flops) with the
partition as a black box, against the plan's 16,000. The strip is built from
the partition's real outline (237.2 x 262.7 um): a 245.376 um partition pitch
with 8.208 um plain channels, 85.1 um end zones and a 15.1 um spine band, for
a core of about 2,125 x 278 um.

The spine track count at the first floorplan fails our own bound of 80%::

   partitions 4 | 5 at 1307.9 um      978     1126    86.9%
   partitions 6 | 7 at 1798.6 um      980     1126    87.0%
   FAIL the worst cut carries 980 wires on 1126 free tracks (87.0%, limit 80%)

Placement has not met timing, and the last change made it worse (-2.595 ns
against -1.705 ns), so the best figure stays that of top-place-2. The end zones and the band hold the top's
cells at about 85% utilization, and the worst paths are the arbiter's reset
and credit lines, which cross the strip through long buffer chains, and
``scan_en``, which the flow leaves free and so times at the functional
period.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - note
   * - top-place-1
     - global placement
     - -3.464
     - -5,489.9
     - region constraints ignored by the placer
   * - top-place-2
     - detailed placement, ``func`` report
     - -1.705
     - 
     - fences for global placement only, stage registers placed by script
   * - top-place-3
     - detailed placement, flow report (``scan_en`` free)
     - -4.882
     - -16,073.8
     - the ``func`` report of this run stopped on an STA error
   * - top-place-4
     - detailed placement, ``func`` report
     - -2.595
     - -280.5
     - stage registers collected for every partition (commit 5c12a35);
       worst endpoint ``segment_desc_valid[6]_reg/D``, 3.66 ns of arrival

Two faults were found on the way. Synthesis merges the duplicated reset
registers of the four zones (``rst_half``, ``rst_zone``) into one flop, which
puts the whole reset tree on one net, and the placer ignored the inclusive
regions meant to keep each spine stage above its channel. The region fault
was worked round with fences during global placement; the merged reset
registers are not fixed yet. Not run: the clock tree, global routing and
congestion.
