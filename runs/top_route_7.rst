Top-route-7: the top from views of partition-route-20's final database to GDS
=============================================================================

``make top-gds`` at 658c475's top flow (782ee24 and ff574f7 change only CI
and the README), with the partition's views written from
partition-route-20's ``9_final.odb`` (the default view source), one corner a
session, so that the top's netlist and constraints are the hand-off ones.
It is the first top built through the new stages: the route stage saved
before extraction, the ECO with slew, port and hold repair and a full
reroute, the swap stage, and the final stage's DEF check. Figures are from
the stages' summaries, reports and logs, read in this session.

Stage times at 4 threads (the routes at 8), beside the CI dry runs and the
partition trials 21a to 21c at 6 threads: floorplan 17 s, grid 355 s,
global placement 225 s, detailed placement 483 s, tree 678 s, global route
1,752 s, detailed route 3,798 s (peak 17.3 GB), ECO 4,272 s, swaps 506 s,
final 777 s, GDS about 3 minutes. Synthesis (26,925 cells, 6,659 flops) was
reused from top-route-6.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ns)
     - TNS (ns)
     - hold at FF (ns)
     - notes
   * - detailed placement
     - -0.070
     - -0.278
     - -0.130 (before the tree)
     - 80.7%; worst path from ``g_reset_zone[3].rst_copy_reg`` through eight
       buffers to ``u_arbiter.buffered_seen[6]_reg``
   * - tree
     - -0.013
     - -0.077
     - -0.020
     - 8 leaves, 25 register groups, 10 lone-register taps halfway; the hold
       miss is ``rst_n`` into ``rst_port_reg`` (mean arrival 653 ps, the
       register's clock 731 ps)
   * - global route
     - -0.066
     - -4.99
     - -0.011
     - no overflow, 2,015,640 um of wire
   * - detailed route, extracted
     - -0.215
     - -39.8
     - -0.041
     - five passes: 11,488, 1,676, 846, 36, 7 markers
   * - ECO, extracted
     - -0.214
     - -74.1
     - +0.001
     - 1,754 cells added, moved or resized (19 input ports buffered); slew
       and capacitance violations 1,448 to 120; all 44,424 signal nets
       routed again: 12,759, 1,826, 1,035, 32, 8 markers
   * - swaps
     - -0.004
     - -0.013
     - +0.001
     - 6,125 cells to LVT, then 327 to SLVT
   * - final, extracted
     - -0.004
     - -0.013
     - +0.001
     - 108,105 router patches in the DEF; 97.3% with fill

The worst paths after the ECO are the egress merge through three
partitions' slices in one cycle, as on top-route-5: ``merged_in[1434]_reg``
through the OR slices of partitions 3, 4 and 5 into ``merged_in[516]_reg``,
about 1,190 ps of data with three BUFx5 repeaters between slices (about
110 ps each), launched 1,221 ps and captured 1,117 ps after the edge, so
that the tree's skew between the trunk's west and east branches costs about
100 ps on top of the derates. The estimate at global route (-0.066 ns) is
150 ps better than the extracted route (-0.215 ns); the swaps take the
difference. Where that gap comes from (layer use of the long merge nets
against the estimate's resistance per layer) was not traced.

The picture ``img/top_routed.png`` is drawn from the ``8_vt`` database by
``scripts/layout_image.py``.
