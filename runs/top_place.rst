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
   * - top-place-5
     - detailed placement, ``func`` report
     - -3.270
     - -395.5
     - views without the partition's untimed row clock gate arcs; partition
       snapshot of 21:45

Two faults were found on the way. Synthesis merges the duplicated reset
registers of the four zones (``rst_half``, ``rst_zone``) into one flop, which
puts the whole reset tree on one net, and the placer ignored the inclusive
regions meant to keep each spine stage above its channel. The region fault
was worked round with fences during global placement; the merged reset
registers are not fixed yet. Not run: the clock tree, global routing and
congestion.

Diagnosis after top-place-5
---------------------------

* Every worst path starts at one register. Synthesis merges the four zone
  copies and the two mid copies of the reset register, so one flop resets the
  whole 2,100 um strip, and the partitions' ``rst_n`` pins miss by up to
  1.65 ns. A ``(* keep *)`` on a separate procedure per copy stops the merge
  in a trial; the RTL is not changed yet.
* With that reset tree cut in an analysis-only session, WNS is -0.298 ns and
  TNS -73 ns. The worst paths are in the arbiter (``free_places``,
  ``queue_sectors``, the credit output), about 17 logic levels from the
  round-robin choice, which needs a pipeline stage.
* The spine hops meet: partitions 0 to 2 into stage 2|3 +293 ps, stage 2|3 to
  stage 5|6 +185 ps, stage 5|6 to the east stage +351 ps. Worst hold at FF
  is +15.6 ps.
* With ``scan_en`` free the flow reads -4.868 ns: the partition's view gives
  its ``scan_en`` pin a 3.46 ns setup and the top's ``scan_en`` takes 2.5 ns
  to reach partition 7, which already exceeds the 4.0 ns shift budget. The
  partition's ``scan_en`` needs a buffer tree.
* The track count is high because flattened synthesis merges three
  partitions' merge slices into one OR3 gate, so four cuts carry about 300
  wires more than the plan's 680. Keeping ``wcb_egress_mux`` as a module
  should restore a two-input slice per partition.

Runs after the diagnosis
------------------------

The three faults of the diagnosis were fixed in the RTL and the top's
synthesis (commit 8cf14a0): every zone copy of the reset is its own kept
flop, the arbiter's round-robin pick is registered a cycle ahead (19 logic
levels down to 10 in the synthesized netlist), and each partition keeps its
own two-input merge slice. The partition's views for these runs come from its
first clock tree build (``6_cts``), so their clock arcs are real. The scan
enable is now a four-level buffer tree at both levels.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``func`` WNS (ns)
     - ``func`` TNS (ns)
     - worst endpoint
   * - top-place-6
     - RTL of 8cf14a0
     - -1.157
     - -69.8
     - ``g_part[3].u_part/egr_credit``, 2.33 ns of arrival
   * - top-place-7
     - reset copies and last credit registers of partitions 3 to 7 set out
     - -1.104
     - -2.4
     - ``rst_half[1]_reg/D``
   * - top-place-8
     - set-out registers kept out of the zone fences, earlier credit
       registers spread toward the east zone
     - -0.369
     - -1.4
     - ``g_part[3].egr_credit_reg/D``, from the east zone's reset copy
   * - top-place-9
     - credit delay lines of partitions 3 to 5 reset from their own zone copy
     - -0.003
     - -0.012
     - ``merged_in`` spine registers, a few ps

Top-place-6 showed two placement faults. The last register of each credit
line of partitions 3 to 7 sat beside the arbiter, a millimetre from its
partition's pin, and the zone copies of the reset had been pulled to the west
end. In top-place-7 both were set out by the floorplan script, but the half
copies of the reset were still members of the west zone fence, which took
their inverters to the west end (``rst_port_reg`` to ``rst_half[1]_reg`` ran
through twenty buffers, 2.18 ns). Top-place-8 kept every set-out register out
of the zone fences. Its worst paths then came from the east zone's reset copy,
which reset all the credit lines, to the line of partition 3 at 883 um. The
copies are equal in logic, so the lines of partitions 3 to 5 now take their
own zone's copy (bench unchanged).

Top-place-9 meets the trial bound of -0.059 ns. The spine track count on its
floorplan passes our own bound::

   partitions 4 | 5 at 1307.9 um      679     1126    60.3%
   PASS the worst cut carries 679 wires on 1126 free tracks (60.3%, limit 80%)

Not yet run on these netlists: the top's clock tree and routing with the
routed partition's views.

Top clock tree
--------------

The clock tree builds after this placement are recorded in ``top_cts.rst``
(top-cts-1 to top-cts-6). The records of commit 2c32fdc called the build
that is top-cts-5 there "top-cts-1".

Placement trials on the RTL of 568a399
--------------------------------------

The RTL of 568a399 makes ``in_ready``, ``drain_ready`` and ``out_valid``
their registers, cleared a stage ahead from the half copies of the reset.
Before the top was laid out on it, its placement was tried three times on
views of the placed partition (partition-route-24's ``5_dpl``, no clock
tree), at 6 threads beside that partition's route:
``make TOP_THREADS=6 PARTITION_VIEW_SOURCE=build/wcb_partition/5_dpl.odb
top-place``. The clock tree stage cannot follow on such views, which have
no clock tree path arcs (FLW-0442), and the figures are not comparable
with placements on the routed partition's views. Setup is func at SS on
placement estimates.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - top-place-17
     - a9346d9
     - -1.929
     - -4.98
     - ``u_arbiter.rst_early_n_reg`` (the half copy ``rst_half[1]``) to
       ``g_reset_zone[2].rst_copy_reg``: 31 cells, 2 mm east and back
   * - top-place-18
     - 2e5fa9e: half copies found by what they drive
     - -0.607
     - -0.83
     - the same pair, through the half copy's inverter at 2,101 um
   * - top-place-19
     - 49b8fb3: that inverter set out above its half copy
     - -0.008
     - -0.052
     - ``g_part[0].ready_report_reg`` and the ``merged_in`` registers,
       8 ps at most; hold -0.006 ns

Synthesis names a register after a net that it drives. Each half copy now
also clears a unit's port register, so it took that unit's port name
(``u_router.rst_early_n_reg``, ``u_arbiter.rst_early_n_reg``), the
floorplan's pattern ``rst_half*_reg`` matched nothing, and both copies fell
into the west zone's fence with the router's registers. The floorplan now
finds each half copy as the one register in front of its zone copies' D
pins and stops on a reset stage with no register. In top-place-18 the
inverter that gives the half copy's true output to both its zone copies
and the arbiter's port-register clear had been pulled to the arbiter. The
zone copy of zone 2 stands in the spine stage of channel 2 (809 um), not
midway between its partitions' pins; the floorplan's stage order lets a
spine stage keep it, and this was left as it is.
