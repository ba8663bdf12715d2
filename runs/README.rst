Runs
====

Each row is one run that decided something. Timing is setup at the SS corner
with placement or global-route parasitics, 5% derates (10% on the macros) and
35 ps of uncertainty, and hold at FF once a clock tree is built. Overflow is
the global router's total after the passes named, DRC the detailed router's
markers.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - partition-place-1
     - ``wcb_partition``
     - global placement, chains stitched, before repair
     - -0.134
     - -0.978
     - not timed
     - not run
     - not run
     - core 234.6 x 260.6 um, 54.0%
     - ``partition_place.rst``
   * - partition-place-1
     - ``wcb_partition``
     - detailed placement
     - -0.003
     - -0.004
     - not timed
     - not run
     - not run
     - 7,271 um2 cells, 54.3%
     - ``partition_place.rst``
   * - partition-place-2
     - ``wcb_partition``
     - detailed placement, RTL of 7a33745
     - 0.000
     - 0.000
     - not timed
     - not run
     - not run
     - 7,752 um2 cells and taps, 54.3%
     - ``partition_place.rst``
   * - bench-1
     - ``beckum_wcb``
     - RTL bench, twelve runs pass; 27.127 and 27.200 GB/s, 9 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_first_pass.rst``
   * - mutants-1
     - ``beckum_wcb``
     - mutants, 23 of 30 and 14 of 20 caught (bars 26 and 14)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants_yosys_slices.rst``
   * - mutants-2
     - ``beckum_wcb``
     - mutants, 26 of 30 and 17 of 20 caught, after the bench ran its cases in
       every partition
     - 
     - 
     - 
     - 
     - 
     - 
     - ``doc/testbench.rst``
   * - mutants-1
     - ``wcb_partition``
     - mutants, both bars passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-place-1
     - ``beckum_wcb``
     - global placement
     - -3.464
     - -5,489.9
     - not timed
     - not run
     - not run
     - 85.2% of the end zones and band
     - ``top_place.rst``
   * - top-place-2
     - ``beckum_wcb``
     - detailed placement, ``func``
     - -1.705
     - 
     - not timed
     - not run
     - not run
     - 
     - ``top_place.rst``
   * - top-place-3
     - ``beckum_wcb``
     - detailed placement, ``scan_en`` free
     - -4.882
     - -16,073.8
     - not timed
     - not run
     - not run
     - 85.4%
     - ``top_place.rst``
   * - top-place-5
     - ``beckum_wcb``
     - detailed placement, ``func``, views without untimed gate arcs
     - -3.270
     - -395.5
     - +0.016 at FF
     - not run
     - not run
     - 
     - ``top_place.rst``
   * - top-place-4
     - ``beckum_wcb``
     - detailed placement, ``func``, stage registers of every partition
     - -2.595
     - -280.5
     - not timed
     - not run
     - not run
     - 
     - ``top_place.rst``
   * - partition-cts-1
     - ``wcb_partition``
     - clock tree, stock build, hold margin 20 ps
     - -0.023
     - -0.148
     - -0.139 at FF, 7,695 buffers
     - not run
     - not run
     - 56.0%
     - ``partition_cts_route.rst``
   * - partition-cts-2
     - ``wcb_partition``
     - clock tree, scan ports on their shift budget
     - -0.018
     - -0.180
     - -0.071 at FF, 3,635 buffers
     - 121,524 (5 passes, scratch)
     - not run
     - 55.5%
     - ``partition_cts_route.rst``
   * - partition-cts-3
     - ``wcb_partition``
     - clock tree, memory clock pins on register leaves
     - +0.001
     - 0.000
     - -0.069 at FF, 4,137 buffers
     - 120,751 (5 passes, scratch)
     - not run
     - 55.3%
     - ``partition_cts_route.rst``
   * - partition-cts-4
     - ``wcb_partition``
     - channel fences, wire-length placement, clock tree
     - -0.585
     - -15.992
     - not read
     - 164,745 (5 passes, scratch)
     - not run
     - 55.8%
     - ``partition_cts_route.rst``
   * - partition-cts-5
     - ``wcb_partition``
     - fanout trees, clock tree (commit 526ef02)
     - -0.117
     - -2.915
     - -0.065 at FF, 3,991 buffers
     - see partition-route-1
     - 
     - 55.7%
     - ``partition_cts_route.rst``
   * - top-place-9
     - ``beckum_wcb``
     - detailed placement, ``func``, reset copies and credit lines set out
     - -0.003
     - -0.012
     - -0.010 at FF
     - not run
     - not run
     - 85.4%
     - ``top_place.rst``
   * - partition-route-1
     - ``wcb_partition``
     - global route after five passes, detailed route stopped in its first pass
     - -1.164
     - -343.5
     - not read
     - 131,425
     - stopped with 25 DRT-0255
     - 55.7%
     - ``partition_cts_route.rst``
   * - top-cts-6
     - ``beckum_wcb``
     - own clock trunk along the spine band, second setup pass after hold repair, ``func`` report
     - -0.060
     - -10.9
     - +0.009 at FF, 1,874 buffers
     - not run
     - not run
     - 85.4%
     - ``top_cts.rst``
   * - partition-route-2
     - ``wcb_partition``
     - split read mux, enables from the assembler, full fences (6_cts, 7_grt)
     - -0.618
     - -8.7
     - not read
     - 53,180
     - not run
     - 56.1%
     - ``partition_channels.rst``
   * - partition-route-3
     - ``wcb_partition``
     - clear-after-capture rows, decoder retimed, branches per channel
     - -0.277
     - -116.3
     - not read
     - 76,846
     - not run
     - 56.2%
     - ``partition_channels.rst``
   * - partition-route-4
     - ``wcb_partition``
     - 60 um band, directory tables at its west end
     - -0.254
     - -2.2
     - input ports miss at FF
     - 51,842
     - not run
     - 56.1%
     - ``partition_channels.rst``
   * - partition-route-5
     - ``wcb_partition``
     - vertical layers hold back a tenth (7_grt only)
     - as route-4
     - as route-4
     - as route-4
     - 33,295
     - not run
     - 56.1%
     - ``partition_channels.rst``
   * - partition-route-5u
     - ``wcb_partition``
     - as route-5 at 50% utilization, a trial
     - -0.357
     - -2.6
     - not read
     - 13,681
     - not run
     - 51.9%
     - ``partition_channels.rst``
   * - partition-route-6
     - ``wcb_partition``
     - band cells moved over their only channel, 54%
     - -0.238
     - -2.0
     - not read
     - 28,924
     - not run
     - 56.1%
     - ``partition_channels.rst``
   * - top-place-10
     - ``beckum_wcb``
     - this session's RTL and partition views (partition-route-4 tree), ``func`` at 5_dpl and 6_cts
     - -0.726
     - -0.843
     - +0.009 at FF
     - not run
     - not run
     - 85.3%
     - this table; one unbuffered 830 um wire to partition 0's ``egr_credit``
   * - partition-route-7
     - ``wcb_partition``
     - 50% and the move over the channel (0baf2bd), 6_cts and 7_grt
     - -0.632
     - -24.9
     - not read
     - 11,949
     - not run
     - 51.9%
     - ``partition_channels.rst``
   * - partition-route-8
     - ``wcb_partition``
     - stray repeaters lifted; 5_dpl -0.049, 6_cts -0.060, 7_grt below
     - -0.132
     - -10.5
     - -0.034 at FF after the tree (input ports)
     - 2,903
     - not run
     - 51.9%
     - ``partition_channels.rst``
   * - top-place-11
     - ``beckum_wcb``
     - 0baf2bd with views of partition-route-7's tree, ``func`` at 5_dpl (-0.042) and 6_cts
     - -0.035
     - -0.079
     - +0.010 at FF
     - not run
     - not run
     - 85.9%
     - this table; the 200 um wire limit buffered the wire to ``egr_credit``
   * - partition-route-9
     - ``wcb_partition``
     - placement density 0.45; 5_dpl -0.074, 6_cts -0.096, first global route pass
     - not read
     - 
     - not read
     - 1,767
     - not run
     - 52.0%
     - ``partition_channels.rst``
   * - top-place-12
     - ``beckum_wcb``
     - 7:1 strip with a 43 um band, views of partition-route-7's tree; ``func`` at 5_dpl (-0.059) and 6_cts
     - -0.063
     - -0.134
     - +0.009 at FF
     - 0 (3 passes)
     - not run
     - 78.3%
     - ``doc/floorplan_top.rst``; with the 15 um band the same route overflowed by 20,738
   * - top-grt-1
     - ``beckum_wcb``
     - global route of top-place-12, 50 passes allowed, timing on the routed estimate
     - -0.456
     - -170.7
     - -0.095 at FF
     - 0
     - not run
     - 78.3%
     - this table; the egress bus's hops between partitions 3 and 5 take 130 ps a repeater, and the launching merge register's clock is 214 ps later than the capturing one
   * - partition-route-10
     - ``wcb_partition``
     - detailed route of partition-route-9's global route
     - 
     - 
     - 
     - 1,767
     - stopped at 20% of the first pass, DRT-0255
     - 52.0%
     - ``partition_channels.rst``
   * - partition-route-11
     - ``wcb_partition``
     - data macros 2 um clear of the check macros; 5_dpl -0.075, 6_cts -0.106, 7_grt below
     - -0.104
     - -35.7
     - not read
     - 2,125
     - stopped at 20% of the first pass, DRT-0255 on row 6's data macro pins
     - 52.0%
     - ``partition_channels.rst``
   * - partition-route-12
     - ``wcb_partition``
     - ``pin_access`` ahead of the global route, then detailed route
     - -0.149
     - -39.2
     - not read
     - 2,182
     - stopped at 20% of the first pass: 60 macro pins with no path (DRT-0255)
     - 52.0%
     - ``partition_channels.rst``
   * - top-place-13
     - ``beckum_wcb``
     - views of partition-route-11's tree, 39.4 um band; ``func`` at 5_dpl (-0.047) and 6_cts
     - -0.073
     - -0.460
     - +0.010 at FF
     - not run
     - not run
     - 79.3%
     - ``doc/floorplan_top.rst``
   * - partition-route-13
     - ``wcb_partition``
     - macros with their pins on M4 and M5 tracks (8107c12 less its row clean-up); global route, then three detailed-router passes, stopped by hand
     - -0.126 (7_grt)
     - -35.7
     - not read
     - 1,975
     - passes 0 to 2: 38,750, 23,426, 24,268 markers; no DRT-0255
     - 51.9%
     - ``partition_channels.rst``
   * - partition-route-14
     - ``wcb_partition``
     - 8107c12: the same with tapcell's row pieces in a data macro's halo removed; placed -0.074, tree -0.096
     - -0.343 (7_grt); -0.035 in the final stage's report
     - -294.7; -2.9 final
     - not read
     - 2,369
     - six passes (``-droute_end_iter 5`` counts from 0): 40,227, 24,549, 25,329, 19,819, 18,688, 18,152 markers, 119 minutes; 17,607 of them in the band between x = 90 and 180 um
     - 51.9% routed, 93.4% with fill
     - ``partition_channels.rst``
   * - top-place-14
     - ``beckum_wcb``
     - views of partition-route-13's tree; ``func`` at 5_dpl -0.060 (TNS -0.116), after the tree -0.054 (hold +0.010 at FF), on the global-route estimate -0.339 (TNS -86.5, hold -0.034)
     - -0.054
     - -0.204
     - +0.010 at FF
     - 0
     - not run
     - 80.6%
     - ``doc/floorplan_top.rst``
   * - top-grt-2
     - ``beckum_wcb``
     - top-place-14's tree routed with M2 and M3 held back by 60% and 50%, 20% above, and resistance-aware layer assignment
     - -0.166
     - -13.8
     - 0.000 at FF
     - 0
     - not run
     - 80.6%
     - this table; M6 and M7 carry 11.7% and 1.2% (M7 0.3% before); the worst path is the egress bus through the merge slices of partitions 3 to 5 in one cycle, launched 105 ps later than it is captured
   * - top-route-1
     - ``beckum_wcb``
     - detailed route of top-grt-2, no pass limit, beside the partition's route; stopped by hand
     - -0.166 (7_grt)
     - -13.8
     - 0.000 at FF
     - 0
     - 8,119 markers at 60% of the first pass after 24 minutes at 4 threads
     - 80.6%
     - this table
   * - top-route-2
     - ``beckum_wcb``
     - detailed route of top-grt-2 bounded at ``-droute_end_iter 1`` (two passes, the count starts at 0)
     - -0.166 (7_grt)
     - -13.8
     - 0.000 at FF
     - 0
     - 8,160 after the first pass, 1,282 after the second (end-of-line keep-outs 447, metal spacing 300, cut spacing 145)
     - 80.6%
     - this table; views of partition-route-13's tree, whose LEF is the routed partition's byte for byte
   * - partition-signoff-1
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml``, whole, on partition-route-14's GDS (signoff 1.6d, 46 minutes)
     - -0.485 (SS, 2,979 endpoints)
     - -456.4
     - -0.115 at SS, -0.057 at FF
     - 2,369
     - 184 LVS shorts; drc, routing and electrical fail; IR 12.3% VDD, 15.8% VSS; gatesim fails from seed 2 and all ones
     - core 66,717 um2, cells 8,929.5 um2
     - SIGNOFF FAIL, 18 checks passed; each failure in ``signoff/pending``
   * - partition-ir-1
     - ``wcb_partition``
     - ``signoff run --only ir`` on partition-route-14 with feed points every 25 um on each strap (the top's M8 at half its pitch), from a copy of the configuration (signoff 1.6d, 35 minutes)
     - not timed
     - not timed
     - not timed
     - 2,369
     - IR 3.34% VDD and 5.69% VSS at the first directory table (12.3% and 15.8% with 50 um feeds); beyond x = 30 um 6.0 mV (0.86%) on VDD and 9.2 mV (1.3%) on VSS
     - as partition-route-14
     - this table; the tables draw 4.7 mW each in sign-off's power run (Liberty clock power on every edge), the specification's IR budget 0.3 mW
   * - partition-route-15
     - ``wcb_partition``
     - e4a097a: read buses ORed by halves, memory clock buffers, leaves cut at 30 um, input-port delay cells at the pins, gated directory tables; placed -0.100, tree -0.127 (egr_credit through a delay cell at its pin, -0.127; a leaf piece on row 2's gate input)
     - -0.205 (7_grt)
     - -30.1
     - not read
     - 60
     - stopped after three passes: 24,303, 7,659, 6,452 markers (route-14: 40,227, 24,549, 25,329)
     - 51.8% after the tree
     - this table
   * - partition-route-16
     - ``wcb_partition``
     - 14ba81e: route-15's placement; port delay cells beside their loads and only with 60 ps of setup kept (75 cells, 316 ports still under the hold margin), gate leaves left whole; tree -0.103 (TNS -1.7)
     - -0.142 (7_grt)
     - -4.4
     - not read
     - 167
     - six passes: 23,708, 6,705, 6,140, 1,909, 1,272, 1,148 markers in 56 minutes; 994 of them in the band at x = 35 to 50 um, y = 215 to 230 um, above the first channel's mouth (EOL keep-out 466, short 337)
     - 51.8% after the tree
     - this table; ``img/partition_routed.png``
   * - top-place-15
     - ``beckum_wcb``
     - views of partition-route-16's tree; scan_en timed from the edge at the functional period
     - -2.500 (5_dpl)
     - -4,054.9
     - not read
     - not run
     - not run
     - 80.7%
     - this table; every failing path is scan_en (2.9 ns across the strip to partition 3, against a 0.51 ns setup at the pin), which sign-off never times at that period, so 991c965 gives it the shift budget in the flow
   * - top-place-16
     - ``beckum_wcb``
     - 991c965, views of partition-route-16's tree, M8 at 12.5 um; placed -0.080 (TNS -0.129), after the tree -0.005 (TNS -0.017) with hold +0.010 at FF
     - -0.117 (7_grt)
     - -9.9
     - +0.002 at FF
     - 0
     - see top-route-3
     - 80.8%
     - this table
   * - partition-signoff-2
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml --record``, whole, on partition-route-16's GDS (signoff 1.6d, 40 minutes, 5714621)
     - -0.199 (SS, 330 endpoints)
     - -12.65
     - -0.084 at SS, -0.045 at FF
     - 167
     - 65 LVS shorts; drc, routing and electrical (419 slew pins at SS) fail; IR 0.62% VDD, 0.76% VSS (limit 1%); gatesim, structure, clocks and IR pass (they failed in partition-signoff-1)
     - core 66,657 um2, cells 8,808.6 um2, 47,401 synthesized cells, 63.4 mW
     - SIGNOFF FAIL, 18 checks passed and the five pending rows that now pass removed; figures in ``signoff.csv``, written by this run
   * - top-route-3
     - ``beckum_wcb``
     - detailed route of top-place-16 bounded at two passes (``-droute_end_iter 1``), beside the partition's sign-off run
     - -0.117 (7_grt)
     - -9.9
     - +0.002 at FF
     - 0
     - 14,882 after the first pass, 1,659 after the second (top-route-2: 8,160 and 1,282)
     - 80.8%
     - this table; no final stage, GDS or sign-off run followed in this session
   * - partition-eco-trials
     - ``wcb_partition``
     - scratch runs of the repair stages on partition-route-16: extraction in OpenRCX, repair on the global route with incremental rerouting, post-route repair with new cells, post-route swaps to LVT
     - -0.056 after the swaps (extracted, SS; -0.199 before)
     - -0.14 after the swaps (-12.39 before)
     - -0.083 at SS (input ports, unchanged)
     - 167
     - the new-cell ECO's detailed route rerouted everything (2.2 million markers half-way, stopped)
     - 1,035 cells swapped to LVT
     - ``partition_eco.rst``; incremental rerouting stopped on GRT-0232
   * - partition-route-17
     - ``wcb_partition``
     - fe40c35: route-16's placement with crowded-bin padding (7,796 cells in 133 bins at 5_dpl, 12,116 in 177 at the tree stage), scan ports without delay cells (90 port cells, 316 ports still under the hold margin); placed -0.100 (TNS -2.05), tree -0.102 (TNS -1.83)
     - -0.104 (7_grt, after repair; -0.119 before)
     - -1.68
     - -0.078 (worst corner)
     - 174
     - stopped at the start of the detailed route
     - 51.9% at 7_grt
     - this table; the global route stage's repair had no repair_design, and read-bus half wires of 39 fF stayed behind BUFx2 and OR2x2 gates (485 ps slew at SS), so the run was stopped and the stage changed
   * - partition-route-18
     - ``wcb_partition``
     - d8d77a0 to ff29bb2: 311 output registers under their pins, crowded-bin padding (8,802 cells in 144 bins at 5_dpl, 13,398 in 193 at the tree stage), repair on the global route (-0.201 before it, 326 buffers for slew, 553 cells resized, 252 hold buffers), post-route swaps of 226 cells to LVT; placed -0.044, tree -0.012 (TNS -0.170), 117 port delay cells with 316 ports still under the hold margin
     - +0.006 (extracted, SS, after the swaps; -0.068 before them; -0.003 on the global route)
     - 0.000 (-0.511 before the swaps)
     - -0.083 (extracted, input ports)
     - 162
     - six passes: 27,845, 7,663, 6,694, 2,103, 1,645, 1,218 markers; about 1,015 of them at x = 30 to 50 um, y = 220 to 240 um, where 425 of pass 3's markers there touched ``row_write_data`` nets
     - 51.9%
     - this table, ``partition_eco.rst``; ``img/partition_routed.png``
   * - partition-route-19
     - ``wcb_partition``
     - e92d54f's flow (run from a worktree at ead56a0 with those changes) from partition-route-18's global placement: padding by area and by signal pins (11,583 cells in 177 bins at 5_dpl, 18,308 in 248 at the tree stage), a BUFx2 at each of 316 input pins, no clock sink moved after the tree; placed -0.042, tree -0.045 (TNS -0.386, no port delay cell fitted), global route -0.193 before repair and -0.060 after (two endpoints, TNS -0.091), hold -0.056; 420 cells swapped to LVT
     - +0.005 (extracted, SS, after the swaps; -0.096 before them)
     - 0.000 (-0.93 before the swaps)
     - -0.063 (extracted, input ports)
     - 148
     - six passes: 27,613, 7,369, 6,730, 1,762, 891, 612 markers; 509 in the spot at x = 25 to 55 um, y = 210 to 245 um (1,015 on route-18)
     - 51.9%
     - ``partition_crowding.rst``
   * - top-route-4
     - ``beckum_wcb``
     - b7f69ce to ff29bb2 on views of partition-route-16's routed database (``9_final``): placed -0.079, tree -0.049 with hold -0.008, global route -0.093 (TNS -7.54) with hold -0.001 and no overflow; swaps of 4,509 cells to LVT on the extracted layout
     - -0.109 (extracted in the final stage; the ECO read -0.182 before its swaps and +0.005 after, with the clock trunk's 848 nets unannotated, see ``partition_eco.rst``)
     - -19.83
     - -0.028 (extracted, final stage)
     - 0
     - five passes at 8 threads: 14,717, 1,698, 769, 19, 6 markers in 78 minutes
     - 80.8%
     - this table
   * - top-route-5
     - ``beckum_wcb``
     - ead56a0 (arbiter queue as packed vectors) on views of partition-route-18's routed database, rebuilt from synthesis: placed -0.064 (TNS -0.228), tree -0.028 with hold +0.005, global route -0.068 (TNS -6.89) with hold +0.002 and no overflow; the ECO read -0.256 (TNS -55.8) on the extracted layout and swapped 6,861 cells to LVT in two rounds
     - -0.023 (extracted, final stage)
     - -0.061
     - -0.020 (extracted, final stage)
     - 0
     - five passes at 8 threads: 16,268, 1,943, 815, 23, 3 markers in 75 minutes
     - 80.8%
     - this table
   * - partition-signoff-3
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml --record -j 8``, whole, on partition-route-18's GDS (signoff 1.6d, 46 minutes, ff29bb2)
     - -0.154 (SS, 8 endpoints, all scan_in into SI pins; register paths met)
     - -0.98
     - -0.087 at SS, -0.047 at FF (316 input-port endpoints)
     - 162
     - 79 LVS shorts and 6 database wires missing from the GDS; drc, routing and electrical (186 slew pins at SS, 207 ports with no buffer) fail; clock slew 81 ps at one pin (fails, passed in signoff-2); IR 0.50% VDD, 0.82% VSS
     - core 66,657 um2, cells 8,882 um2, 63.5 mW
     - SIGNOFF FAIL, 21 checks passed; its figures were in ``signoff.csv`` until partition-signoff-4
   * - partition-signoff-4
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml --record -j 6``, whole, on partition-route-19's GDS, from the worktree with deff969's SDC and sign-off files (signoff 1.6d, 57 minutes)
     - -0.013 (SS, output scan_out[7]; every register path and every other port met)
     - -0.013
     - -0.064 at SS, -0.043 at TT, -0.032 at FF (316 to 399 input-port endpoints)
     - 148
     - 58 LVS shorts and 9 database wires missing from the GDS; drc (M2 and M3 corner spacing 584 and 2,965, V1 enclosure 20,353), routing (160 shorts) and electrical (226 slew pins at SS, 8 scan_out ports with no buffer) open; clock slew 48.75 ps at TT (passes; the check fails only on its stale pending row); IR 0.48% VDD, 0.79% VSS
     - core 66,657 um2, cells 8,903 um2, 63.7 mW
     - SIGNOFF FAIL, 21 checks passed; figures in ``signoff.csv``, written by this run
   * - partition-route-19b
     - ``wcb_partition``
     - route-19's ``8_drt.odb``, saved again with its nets renamed and then extracted (the route stage's new end), the swap stage on its SPEF (no ECO edits), the final stage and the GDS, with the flow of this commit
     - +0.005 (flow, extracted)
     - 0.000
     - -0.063
     - 148
     - 612 router markers as route-19; 95,633 router patches in the DEF (0 in route-19's); 420 LVT swaps, as route-19; no KLayout path-joining warning in the stream (9 in route-19's)
     - as route-19
     - ``route_patches.rst``
   * - partition-signoff-5
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml -j 5``, whole, on partition-route-19b (8467966's configuration, 48 minutes); two earlier starts were stopped by the OOM killer beside top-signoff-4
     - -0.013 (SS, output scan_out[7])
     - -0.013
     - -0.064 at SS, -0.043 at TT, -0.032 at FF (input ports, as partition-signoff-4)
     - 148
     - SIGNOFF OPEN: everything that fails is on the pending list. drc 50 markers in 140 of 700 windows, all but one in the crowded spot (V1 enclosure and corner spacing gone); routing 622 markers, 166 shorts, no minimum-area or corner-spacing marker; LVS 57 shorts and no missing wire; slack and electrical as partition-signoff-4
     - core 66,657 um2, cells 8,903 um2, 63.7 mW
     - SIGNOFF OPEN, 23 checks passed; ``route_patches.rst``
   * - top-signoff-4
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml --record -j 10``, whole, on the same inputs as top-signoff-3 (8467966's configuration), alone on the machine; SIGNOFF FAIL in 2 h 39 min, 18 checks pass
     - -0.023 (SS, sign-off)
     - -0.061
     - -0.015 at FF, -0.003 at TT (sign-off)
     - 0
     - as top-signoff-3, and now: routing fails (67,673 markers, 36,200 of them M2 minimum area and 7,441 corner spacing on M2 to M7, on wires that had lost the router's patches to the ECO stage's extraction, as the check's own note says); drc fails in its 1,402 of 7,008 windows (V1 enclosure 95,574, M3 and M2 corner spacing 7,646 and 1,108, M6 width 4,017 on the M5-to-M8 supply stacks, and 150 spacing and bend markers, most in partition 3's copy of the partition's crowded spot); levels fails (the partition's own run is FAIL); power and ir stop on the locked SRAM macro powers (pending)
     - 80.8%
     - this table
   * - top-signoff-3
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml --record -j 8``, whole, on top-route-5's GDS with partition-route-18's views, GDS and netlist (1f781da's configuration); ended with the session at 459 of 1,402 drc windows, no report
     - -0.023 (SS, sign-off)
     - -0.061
     - -0.015 at FF, -0.003 at TT (sign-off)
     - 0
     - so far: structure, design, size, bench, coverage, gatesim, mutants, crossings, grid, macros, parasitics, corners, placement, exceptions, constrained, sdc pass; equiv and rtl open on the 41 partition scan inputs (tool row); lvs fails (one VDD-to-VSS short, 3 database wires on M2 missing from the GDS); slack fails (setup -0.023 ns at SS on 6 endpoints, hold -0.015 ns at FF on 72 and -0.003 ns at TT on 11); clocks fail (117 ps slew at TT on 3 pins); electrical fails (1,327 slew pins at SS, 19 ports without a buffer)
     - 80.8%
     - this table
   * - flat-3
     - both
     - ``make flat-timing`` and ``make check-port-budgets`` on top-signoff-5's netlist and SPEF (top-route-7) with partition-signoff-6's (partition-route-20) in all eight placements; 1,477 unannotated drivers
     - func SS -0.021 (out of partition 0, ``egr_data[7]`` into ``merged_in[1231]``; ``egr_credit`` into partition 0 -0.017; ``egr_page_buffered`` out of partition 1 -0.016); func FF +0.228; shift SS and FF pass setup
     - -1.85 at SS
     - func SS +0.021; func and shift FF -0.0065 (TNS -0.039; ``ing_data[13]`` into partition 6's ``data_q[13]_reg`` from ``segment_shared[22]_reg``); the directory read-enable miss of flat-2 is gone
     - 
     - port budgets 1,008 of 5,144 pins over 200 ps (377 egr_data, 351 ing_data, 73 ing_desc, 65 egr_desc, 64 scan_in, 37 scan_out); four sessions in 20 minutes beside top-signoff-5
     - 
     - this table
   * - flat-2
     - both
     - ``make flat-timing`` and ``make check-port-budgets`` on top-signoff-4's netlist and SPEF (top-route-5) with partition-signoff-5's (partition-route-19b) in all eight placements; the top was balanced to partition-route-18's views; 1,493 unannotated drivers
     - func SS -0.039 (out of partition 0, ``egr_data[125]`` into ``merged_in[1349]``); func FF +0.219; shift SS and FF pass setup
     - -0.728 at SS
     - func SS +0.000; func and shift FF -0.033 (TNS -10.66; the directory table's read enable inside each partition, as in the partition's own run)
     - 
     - port budgets 820 of 5,144 pins over 200 ps (334 egr_data, 244 ing_data); the shift sessions ran this time, with the machine free of sign-off runs
     - 
     - this table
   * - flat-1
     - both
     - ``make flat-timing`` and ``make check-port-budgets`` on top-signoff-3's netlist and SPEF with partition-signoff-3's (partition-route-18) in all eight placements, 1,493 unannotated drivers
     - func SS -0.029 (reset from ``g_reset_zone[0]`` into ``g_part[1].u_part/rst_n_q_reg``); func FF +0.218
     - -0.874 at SS
     - func SS +0.000; func FF -0.010 (TNS -0.251, top scan link ``out_desc[49]_reg`` to ``out_data[2]_reg/SI``)
     - 
     - shift sessions not run: the OOM killer stopped shift-SS beside top-signoff-3; port budgets 450 of 5,144 pins over 200 ps
     - 
     - this table
   * - top-signoff-1
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml --record -j 8``, whole, on top-route-4's GDS, with views, GDS and netlist of partition-route-18 (started at 036ed94's parent; stopped with the session in its layout checks, about 80 minutes in, so no layout figure)
     - -0.109 in the flow's final stage (extracted)
     - -19.83
     - -0.028 in the flow's final stage
     - 0
     - bench, coverage, gatesim, design, size pass; structure (12 constant outputs, 16 unread inputs), equiv and rtl (41 partition scan inputs; 6 arbiter registers in rtl) fail; the layout checks did not end
     - 80.8%
     - this table
   * - top-signoff-2
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml --record -j 8``, whole, on top-route-5's GDS, with views, GDS and netlist of partition-route-18 (90df4b4, patience 4); stopped by the kernel's out-of-memory killer 46 minutes in, during its layout checks (the check's Python process held 18.6 GB while partition-signoff-4 and a CI dry run ran beside it)
     - -0.023 in the flow's final stage (extracted)
     - -0.061
     - -0.020 in the flow's final stage
     - 0
     - structure passes (the descriptor bits listed with the interface's reasons); rtl fails only on the 41 partition scan inputs (every register matches, the arbiter's included); equiv the same 41; design, size, bench, coverage, gatesim and mutants pass; no layout figure
     - 80.8%
     - this table

   * - partition-route-20
     - ``wcb_partition``
     - the whole flow again on a new machine (45fc98d's flow to the route stage, 400d7a2's ECO): route stage six passes, ECO twelve passes, 297 LVT swaps, final, GDS
     - +0.005 (final stage, extracted; -0.165 after the ECO, -0.083 after the route stage)
     - 0.000
     - -0.055 (input ports)
     - 158
     - 849 router markers after the route stage (539 in the crowded spot), 275 after the ECO's route (243 in the spot); the first ECO attempt (b6a5f71) reached 123 but put HB1xp67 cells on long nets (-0.567 ns extracted) and was stopped; 96,268 router patches in the DEF
     - 52.0%
     - ``partition_route_20.rst``
   * - partition-signoff-6
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml --record -j 12``, whole, on partition-route-20's GDS (dd122f0's configuration, 32 minutes)
     - -0.005 (SS, output scan_out[7], 3 endpoints; every register path and every other port met)
     - -0.005
     - -0.062 at SS, -0.041 at TT, -0.030 at FF (316 input-port endpoints); the directory table's read-enable miss at FF is gone
     - 158
     - SIGNOFF OPEN: everything that fails is on the pending list. routing 283 markers (104 shorts), drc 26 markers in 140 of 700 windows, LVS 18 shorts, all in the crowded spot; slew 63 pins at SS (worst 1.195 ns at wire1644/A, a rerouted ECO net); scan_out ports buffered; clocks pass; IR 0.55% VDD, 0.82% VSS
     - core 66,657 um2, cells 8,928 um2, 63.7 mW
     - SIGNOFF OPEN, 22 checks passed; figures in ``signoff.csv``, written by this run
   * - top-route-6
     - ``beckum_wcb``
     - through global route, on views of partition-route-20's routed database before its ECO (b6a5f71's tree stage: lone-register taps halfway; 8df781a's grid)
     - -0.076 at global route (-0.017 after the tree, -0.071 placed)
     - -4.96
     - +0.002 at FF (+0.004 after the tree)
     - 0
     - detailed route not started (memory beside the partition's ECO, and time)
     - 80.8%
     - ``partition_route_20.rst``
   * - partition-route-21a to 21c
     - ``wcb_partition``
     - trials to global route from a worktree at 782ee24 on route-20's grid stage: 21a lifts channel cells to their pins' median x (no change at the spot); 21b leaves every corner buffer off its channel's mouth; 21c only where the bin over the mouth passes 12 signal pins a square micron (taken into the flow, 71e0da8)
     - -0.015, -0.044, -0.014 at global route
     - -0.015, -0.097, -0.014
     - not read
     - 140, 242, 145
     - not routed
     - 52.0%; worst bin over the first channel after the tree 20.5, 13.6, 13.5 pins a square micron (20.7 on route-20)
     - ``partition_crowding.rst``
   * - top-route-7
     - ``beckum_wcb``
     - GDS, on views of partition-route-20's final database (658c475's top flow): placed -0.070, tree -0.013 with hold -0.020, global route -0.066 (TNS -4.99) with hold -0.011 and no overflow; detailed route extracted -0.215; ECO extracted -0.214 (TNS -74.1), hold +0.001, slew 1,448 to 120; 6,125 LVT and 327 SLVT swaps
     - -0.004 (final stage, extracted)
     - -0.013
     - +0.001 (final stage, extracted)
     - 0
     - five passes: 11,488, 1,676, 846, 36, 7 markers; the ECO's full reroute 12,759, 1,826, 1,035, 32, 8
     - 80.8%
     - ``top_route_7.rst``; ``img/top_routed.png``
   * - top-signoff-5
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml --only size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals -j 8`` on top-route-7's GDS with partition-route-20's views, GDS and netlist (447142d's configuration, 85 minutes beside a CI dry run, flat timing and the partition trial's route); drc, the function checks (run by CI) and faults left out for time
     - +0.005 (SS, sign-off, partitions by their views)
     - 0.000
     - +0.0014 at FF, +0.010 at TT, +0.022 at SS (sign-off)
     - 0
     - SIGNOFF FAIL, partial: size, structure, placement, crossings, grid, macros, parasitics, corners, exceptions, constrained and sdc pass; slack and clocks pass all their items and fail only because their pending rows had to go (removed); routing 8 markers (67,673 in top-signoff-4), lvs 4 shorts (the ECO reroute's), electrical 116 slew pins (1,327); equiv and rtl open on the 41 partition scan inputs only (tool rows); power and ir stop on the locked SRAM macro powers; levels open (partition-signoff-6 is OPEN); goals could not run, since bench was left out of this run
     - 80.8%
     - this table
   * - top-place-15
     - ``beckum_wcb``
     - trial of the placement stage alone, from top-route-7's global placement and views, with a second ``repair_design`` after ``repair_timing`` (taken into the flow, 8ad8ff2): it found the one slew miss that timing repair had left, the 357 um wire into ``u_arbiter.buffered_seen[6]_reg/D``, and buffered it
     - -0.047 (placed, ideal clocks; -0.070 in top-route-7)
     - -0.208 (-0.278)
     - not timed
     - not run
     - not run
     - 80.7%
     - this table
   * - top-tool-retry, top-power-retry
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml --only equiv,rtl`` and ``--only power,ir`` on signoff 1.6d, on top-route-7's layout with partition-route-20's views and GDS, to try the ``tool:`` rows and the power rows again; a copy of the configuration with ``g_part*/scan_in*`` added to ``[[inserted]]`` ports was tried on equiv
     - not timed
     - not timed
     - not timed
     - not run
     - equiv and rtl: the same 41 partition scan inputs differ, every other point proved; the copy stops with "matches no port of the final netlist"; power and ir stop on ``power.macro_mw``: "fakeram_256x128 must be a macro of the layout, with a power above zero"
     - 80.8%
     - this table
   * - partition-route-21
     - ``wcb_partition``
     - GDS, with the corner-buffer rule (stages to global route are trial 21c's, identical in function to 71e0da8's flow; route, ECO and final stages of b432021, swap stage of 8475840 with the slew swaps): route stage extracted -0.080 (TNS -1.28), hold -0.065; ECO extracted -0.386 (TNS -3.22) behind wire9097's detoured net, 141 slew misses; 493 setup swaps and 196 slew swaps
     - -0.051 (final stage, extracted, one endpoint)
     - -0.051
     - -0.064 (input ports)
     - 145
     - 165 router markers after the route stage (87 in the old crowded spot), 41 after the ECO's route (6 in the spot)
     - 52.0%
     - ``partition_route_21.rst``; ``img/partition_routed.png``
   * - partition-signoff-7
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml --record -j 10``, whole, on partition-route-21's GDS (ecc1a82's configuration, 28 minutes, beside a CI dry run and the top's flow)
     - -0.051 (SS, g_row[4].u_row.read_data[30]_reg into u_assembler.g_decode[0].u_decode.data_q[30]_reg, 1 endpoint; scan_out[7] met)
     - -0.051
     - -0.076 at SS, -0.050 at TT, -0.039 at FF (316 input-port endpoints)
     - 145
     - SIGNOFF OPEN: everything that fails is on the pending list. routing 47 markers (32 M4 shorts, mostly clock leaf nets), drc 4 M4 bends, LVS 4 shorts; slew 102 pins at SS (worst 1.433 ns at wire1386/A); clocks pass; IR 0.46% VDD, 0.76% VSS
     - core 66,657 um2, cells 8,949 um2, 63.6 mW
     - SIGNOFF OPEN, 22 checks passed; figures in ``signoff.csv``, written by this run
   * - top-route-8
     - ``beckum_wcb``
     - GDS, on views of partition-route-21's final database (015aeee's top flow, with the placement stage's second electrical repair): placed -0.048 (TNS -0.209), tree -0.037 with hold +0.001, global route -0.070 (TNS -4.52) with hold 0.000 and no overflow; detailed route extracted -0.266 (TNS -45.7); ECO extracted -0.251 (TNS -64.7), hold -0.003, slew 1,445 to 119; 5,328 setup and 3 slew swaps; the GDS streamed by the rule's command outside make (see the record)
     - +0.005 (final stage, extracted)
     - 0.000
     - -0.003 (final stage, extracted, FF)
     - 0
     - five passes: 11,597, 1,775, 926, 28, 8 markers; the ECO's full reroute 12,914, 1,944, 1,024, 45, 14
     - 80.8%
     - ``top_route_8.rst``; ``img/top_routed.png``
   * - top-drc-7
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml --only drc`` on top-route-7's GDS with partition-route-20's GDS, from a worktree
     - not timed
     - not timed
     - not timed
     - not run
     - the first run stopped by the out-of-memory killer after 1,819 s beside the partition's ECO trial, the second stopped by hand after 14 minutes to give the partition's split trial the memory; no figure
     - 80.8%
     - this table
   * - partition-route-21-fix
     - ``wcb_partition``
     - trial from a worktree at 44b4471 on partition-route-21's ``8_vt`` with the ECO's SPEF: ``repair_design`` (43 buffers), legalization of the changed cells only, their 38 nets' wires destroyed, incremental global route, and a detailed route that kept every other wire
     - -0.051 (extracted, unchanged)
     - -0.051
     - -0.064
     - not read
     - 1,723, 143, 126, 45, 39, 39, 27, 27 markers (41 before); 89 slew pins (102); the detoured nets keep their slew, since the repair buffers by Steiner estimate
     - 52.0%
     - ``partition_eco_fix_trial.rst``
   * - partition-route-21-split
     - ``wcb_partition``
     - trial on partition-route-21-fix's result: a BUFx4 half way along the decoded routed path of each of 82 long nets with a pin over the slew limit, then the same route of the changed nets only
     - -0.118 (extracted; a split buffer took all loads of a reset fanout branch)
     - -1.62
     - -0.066
     - not read
     - 3,852, 202, 151, 36, 35, 35, 28, 28 markers; 41 slew pins (89)
     - 52.0%
     - ``partition_eco_fix_trial.rst``
   * - partition-cts-icg-1
     - ``wcb_partition``
     - trial from a worktree at 2027f31 on partition-route-21's placement: every clock gate below the top of the macro columns lifted into the band, tree and global route stages
     - -0.222 at global route (-0.044 after the tree)
     - -32.08
     - not read
     - 19
     - not routed
     - 52.0%
     - ``partition_clock_gates.rst``
   * - partition-cts-icg-2
     - ``wcb_partition``
     - the same, with each gate's own root buffer lifted with it (taken into the flow)
     - -0.031 at global route (-0.045 after the tree)
     - -0.129
     - -0.049 at FF after repair
     - 7
     - not routed
     - 52.0%
     - ``partition_clock_gates.rst``
   * - top-signoff-6
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml`` on top-route-8's GDS with partition-route-21's views, GDS and netlist (daa562b's configuration). A first start with the list of top-signoff-5 at ``-j 6`` was stopped by the out-of-memory killer after 22 minutes, in its routing, placement and power checks, beside the partition's route (its python process held 13.7 GB); its size, structure, equiv, rtl and crossings results stand. The second run took ``--only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions -j 2`` (31 minutes)
     - +0.0025 (SS, sign-off, partitions by their views)
     - 0.000
     - -0.0029 at FF (4 arbiter FIFO scan inputs)
     - 0
     - SIGNOFF FAIL, partial: size, structure, crossings, parasitics, corners, clocks, exceptions, constrained and sdc pass; slack fails on the hold miss (no pending row then); electrical 113 slew pins; equiv and rtl open on the 41 partition scan inputs only (tool rows); routing, lvs, grid, macros, placement, power, ir, drc, levels and the function checks not run
     - 80.8%
     - this table
   * - flat-4
     - both
     - ``make flat-timing`` and ``make check-port-budgets`` on top-signoff-6's netlist and SPEF (top-route-8) with partition-signoff-7's (partition-route-21) in all eight placements; 1,477 unannotated drivers
     - -0.052 (func SS, inside partition 7: partition-route-21's own miss); boundaries -0.017 out of partition 0, -0.013 into partition 3
     - -1.02
     - +0.015 at SS; -0.0032 at FF (the top's FIFO scan inputs); every boundary at least +0.0077 at FF
     - 
     - port budgets: 589 of 5,144 pins over 200 ps (1,008 in flat-3)
     - 
     - this table
   * - partition-route-22
     - ``wcb_partition``
     - from a worktree at 798b7cd (clock gates in the band, split stage), with partition-cts-icg-2's tree and global route: route extracted -0.095 (TNS -2.75), hold -0.064; ECO extracted -0.284 (TNS -56.3) behind wire9293's detoured net, 144 slew misses; the split stage stopped in its detailed route on DRT-1231 (no access point for ``u_assembler.buffer_q[7][69]_reg/SE``), twice: at 798b7cd and at 738ff9a with padded buffers
     - -0.284 (ECO, extracted)
     - -56.3
     - -0.063 (ECO, extracted)
     - 7
     - 161 router markers after the route stage (none by the clock gates; 105 and 54 at the first and third channels' mouths), 9 after the ECO's route (41 on route-21)
     - 52.1%
     - ``partition_route_22.rst``
   * - top-drc-8
     - ``beckum_wcb``
     - ``signoff run signoff/beckum_wcb.toml --only drc --out build/signoff/top_drc_8 -j 4`` on top-route-8's GDS with partition-route-21's GDS, beside a CI dry run
     - not timed
     - not timed
     - not timed
     - not run
     - no figure: cutting the layout into its 1,402 windows took about 25 minutes (11.9 GB in the command's own process), and the deck then checked about 70 windows in 15 minutes at 4 jobs (about 0.45 GB each), so a whole run would take about five hours at 4 jobs; stopped by hand after 70 windows, for the end of the session
     - 80.8%
     - this table
   * - partition-route-23
     - ``wcb_partition``
     - ``make partition-gds THREADS=8`` from synthesis on the RTL of 83e7d46 (read-ahead hold, reset-edge ports, eviction repairs) with the flow of 0039cd3 (split stage routing the whole design again): placed -0.092 (TNS -0.927) on reset-to-egress paths; tree -0.019; global route after repair -0.005, hold -0.054; route extracted -0.050 (TNS -4.42), hold -0.090; ECO extracted -0.180 behind wire9147's detoured net into the row clock gates' enables; the split stage was stopped with the session's end
     - -0.180 (ECO, extracted)
     - -3.28
     - -0.086 (ECO, extracted)
     - 24
     - 384 router markers after the route stage's six passes, 371 of them at the first and third channels' mouths in the band; 69 after the ECO's twelve passes (61 at the third channel's mouth); 140 slew misses
     - 52.0%
     - ``partition_route_23.rst``
   * - partition-route-23
     - ``wcb_partition``
     - split, swap and final stages of the same run, from its ECO database in the next session (``make partition-gds THREADS=8``): 142 split buffers on 107 nets, then the full reroute's twelve passes (1 h 55 min, peak 34.3 GB); swaps: 483 cells to LVT and 107 to SLVT for setup, 21 drivers for slew
     - -0.007 (swaps and final, extracted; -0.075 after the split)
     - -0.017
     - -0.086 (final, extracted)
     - 24
     - 109 router markers after the split's reroute, all at the first and third channels' mouths in the band (x = 40 to 60 um and 160 to 180 um, y = 220 to 240 um); 23 slew misses after the split, 8 after the swaps
     - 52.1%
     - ``partition_route_23.rst``
   * - top-route-9
     - ``beckum_wcb``
     - ``make top-route`` from synthesis on 83e7d46 with the flow of 3ae946a, on partition-route-23's ECO-stage views; then the ECO, swap and final stages, GDS and hand-off views on the final views (``make -o build/beckum_wcb/8_drt.odb ... top-gds`` from a checkout of c829aeb, the ECO 3 h 20 min beside other runs). Placed -0.006 (TNS -0.018); tree -0.041, hold -0.008; global route -0.079 (TNS -5.57), hold +0.001; route -0.230 (TNS -44.5), hold -0.034; ECO -0.235 (TNS -38.2), hold -0.002
     - +0.005 (swaps and final, extracted)
     - 0.000
     - -0.002 (final, extracted)
     - 0
     - 5 router markers after the ECO's five passes, all on M5 and M6 at y = 277 um under the spine's supply stacks; 5,205 LVT and 16 SLVT swaps, 130 slew pins; shift through both final databases passes (25,714 cycles)
     - 80.8%
     - ``top_route_9.rst``
   * - top-route-10
     - ``beckum_wcb``
     - ``make PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-gds`` from synthesis on 97f32b4 (bus check's fix, top stages at 8 threads) in a build folder of its own, on partition-route-23's final views, beside top-route-9's ECO and sign-off; stopped by hand as its ECO stage began. Synthesis 26,632 cells; placed -0.006 (TNS -0.046); tree -0.041, hold +0.003; global route -0.115 (TNS -5.78), hold +0.001
     - -0.220 (route, extracted)
     - -34.0
     - -0.043 (route, extracted)
     - 0
     - 5 router markers after the route's five passes, at y = 277 um on M5 and M6 as on top-route-9
     - 80.8%
     - ``top_route_10.rst``
   * - partition-signoff-8
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml --record -j 4`` on partition-route-23's final database and GDS (3ae946a's configuration), 2 h 10 min beside the top's detailed route
     - +0.0025 (SS; +0.049 TT, +0.071 FF)
     - 0.000
     - -0.064 at SS, -0.045 at TT, -0.036 at FF, input ports, both modes
     - 24
     - SIGNOFF FAIL: 21 pass; failed gatesim (24 of 24 on seed 1's random start, the top's bus check), drc (12 markers in five rules, four without a row then) and slack (shift's hold items had no rows, the setup row nothing under it); open routing (109 markers, 23 shorts), lvs (21 shorts) and electrical (slew 8, 2 and 1 pins); IR 0.44% VDD, 0.78% VSS; 63.6 mW
     - 52.1%
     - ``partition_route_23.rst``
   * - partition-gatesim-8
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml --only gatesim -j 4`` with the top RTL of 2eca1c8 (bus check waits for a reset in simulation) on partition-route-23's synthesized and final netlists, 45 minutes
     - 
     - 
     - 
     - 
     - PASS, 24 of 24 items; the fix was then reverted, since its `` `ifdef SYNTHESIS `` fails signoff's design check (rtl/tool_switches) in the CI dry run of 87a1197
     - 
     - ``partition_route_23.rst``
   * - partition-gatesim-9
     - ``wcb_partition``
     - ``signoff run signoff/wcb_partition.toml --only gatesim -j 4`` with the top RTL of 97f32b4 (bus check waits until every zone copy has been low at once, a register cleared at start, no tool switch) on partition-route-23's synthesized and final netlists, 2,464 s beside two top layout runs
     - 
     - 
     - 
     - 
     - 24 of 25 items pass, every gate-level item; the 25th failed because the pending row ``wcb_partition:gatesim:*`` then had nothing under it, and the row was removed
     - 
     - ``partition_route_23.rst``

The picture ``img/partition_routed.png`` is the partition after its post-route
ECO, split and swaps (partition-route-23, ``8_vt.odb``, no fill), and
``img/partition_channels.png`` the partition after its clock tree
(partition-route-11), both drawn by ``scripts/layout_image.py``: macros dark blue,
standard cells shaded by density, signal pins red along the north edge.
