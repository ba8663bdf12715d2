# Beckum-WCB

Beckum-WCB is the write-coalescing buffer of our PCIe 6.0 SSD controller. It
collects 4 KiB host sectors from a 256-bit ingress stream into 16 KiB flash
pages and hands finished pages to the flash back end on a 256-bit egress
stream, one beat per cycle each way at 850 MHz (27.2 GB/s). It is built in
ASAP7 as a top level, `beckum_wcb`, with eight placements of one hardened
partition, `wcb_partition`, which holds a two-table cuckoo directory, sixteen
sector slots in eight slot rows and a page assembler with SEC-DED check bits
(26 SRAM macros per partition, 208 in all).

![The routed partition](runs/img/partition_route_28_vt.png)

The partition after its post-route ECO, split and swaps (run
partition-route-28, flow of fbd0e90), drawn from its `8_vt` database
without fill by `scripts/layout_image.py`: macros dark blue, standard cells
shaded by density, signal pins red on the north edge. The row registers
stand beside their macros' pins in the four channels, the directory tables
at the west end of the north band, the output registers under their pins,
and the rest of the logic spreads over the band.

![The routed top](runs/img/top_route_11_drt.png)

The top after its detailed route (run top-route-11, RTL of 568a399 on
partition-route-26's views), drawn from its `8_drt` database without fill
by `scripts/layout_image.py`: the eight partitions dark blue under the
spine band, the west zone with the ingress router and configuration
registers, the east zone with the drain arbiter and egress FIFO, pins red.

The design is **not signed off**.

**Layouts.** The flow changed at 52b590b, 66ce2fe and 0143a78: the GDS
stream draws every pin shape on its metal layer as well as on the pin
purpose; each level's final stage stops while its last reroute has left a
router marker (`make router-markers-bad`); the top's ECO reroute has twelve
passes; `scan_out` keeps its functional output budget in the partition
flow; a channel's branch buffers spread over the band across the channel's
width; and the split stage buffers nets that the ECO reroute left in a
short. At fbd0e90 the partition's swap stage also takes a clock gate whose
output is over the slew limit to a faster twin under setup and hold guards,
and at 77fd30c the top's stages run at the make's THREADS (12). The last
partition layout signed off is partition-route-27 (flow of 0143a78); its
databases are no longer on the build machine. The partition has been laid
out again on the flow of fbd0e90 as partition-route-28
(`runs/partition_route_28.rst`), which has not had a sign-off run. The top
has not been laid out on this flow, so the top's figures below are those of
top-route-11, laid out on the flow of 02a937d over partition-route-26 (flow
of 15cabde), whose databases are not kept either.

**Partition.** Its final GDS is partition-route-27 (flow of 0143a78,
`runs/partition_route_27.rst`). Its whole sign-off run, partition-signoff-12,
passes 24 checks, among them the DRC deck, LVS, routing (no marker) and
gate-level simulation (24 of 24). It failed ir and slack only on two
pending rows under which nothing failed any more. Those rows are removed,
and a run of ir and slack without them (partition-signoff-12b) reads ir
PASS (VSS 0.72%, VDD 0.49%) and slack OPEN. Setup meets at every corner
(+0.0077 ns), the `scan_out` output budgets included. Two items are open
under pending rows with this layout's figures:

- hold at the input ports: -0.060 ns at SS, -0.041 ns at TT and -0.034 ns
  at FF, in both modes;
- slew at SS on 10 pins: the directory tables' four clock gate outputs (up
  to 0.3977 ns against 0.32 ns) and six row data register inputs (0.322 to
  0.339 ns).

`make partition-gaps` finds no metal gap on this GDS, with no gap row in
`signoff/pending`. Neither the floorplan check nor the shift simulation
has run on this final database.

Partition-route-28, the partition laid out again on the flow of fbd0e90
(`runs/partition_route_28.rst`), reached its final database and GDS with
no router marker after its last reroute; its swap stage took the directory
tables' four clock gates to LVT, and the flow's own report then lists one
pin over the slew limit (0.324 ns) and setup -0.003 ns at SS. It has had
no sign-off run, so the pending rows keep partition-route-27's figures.
On its final database the shift simulation passes (8 chains, 3,054
shift cycles) and every item of the floorplan check passes (utilization
52.00%), and `make partition-gaps` finds no metal gap on its GDS.

**Top.** Top-route-11 (`runs/top_route_11.rst`) is the top on the current
RTL (568a399) and partition-route-26's views, on the flow before 52b590b, laid out to GDS: -0.093 ns at
SS with no overflow on the global route, -0.262 ns extracted from the
route, -0.242 ns after the ECO stage, and +0.005 ns after the swap stage's
4,770 cells. Its whole sign-off run, top-signoff-9 (DRC deck included),
ends SIGNOFF FAIL: 20 checks pass, among them the DRC deck (1,402 of 7,008
windows), slack at every corner and mode (setup +0.0050 ns at SS, hold
met), port buffers and gate-level simulation (24 of 24). The three port
registers of `in_ready`, `drain_ready` and `out_valid` now pass the port
buffer check and sit within the port-skew bar. What it misses, each under a
pending row with its figures:

- clocks: the port registers' clock arrivals spread by 0.0614 ns at SS
  against 0.0588 ns, 81 of 948 over, worst `u_router.head_data[201]_reg`
  (TT and FF pass); this failed the whole run, which had no row for it; with
  its row written, the check rerun alone reads OPEN (top-signoff-9b);
- routing and LVS: two M3 shorts of scan enable nets to VDD and one M3
  spacing marker that the ECO stage's reroute left just above the
  partitions' pin row;
- slew over 0.32 ns on 91 pins at SS, most of them scan inputs of the
  arbiter's registers;
- `make top-gaps`: 89 metal gaps, 87 of them on M5 at the partitions' pins
  in all eight copies, where the partition's GDS draws its pin rectangle
  only on the pin purpose and the top's via pad stands 9 nm above the
  partition's wire end;
- the level check (the partition's run is OPEN), the `tool:` rows of
  equiv and rtl, and power and IR, which stop on the locked macro powers.

Flat timing on these layouts (flat-7) misses setup at SS by 0.042 ns at
partition boundaries and hold at FF by 0.0062 ns inside partition 3, and
1,232 of 5,144 partition pins exceed their 200 ps budget.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| ingress throughput (`bench_ingress_gbyte_s`) | at least 27.0 GB/s | 27.127 | signoff bench, CI dry run on 8ae3d96 |
| drain throughput (`bench_drain_gbyte_s`) | at least 27.0 GB/s | 27.200 | signoff bench, CI dry run on 8ae3d96 |
| drain latency without contention (`bench_drain_latency_cycles`) | at most 12 cycles | 9 | signoff bench, CI dry run on 8ae3d96 |
| line and branch coverage | 90% | partition 100% (597 lines, 263 branches); top 934 of 935 lines and 419 of 420 branches, the arbiter's `else` arm at `wcb_drain_arbiter.sv` line 223 unreached (`doc/testbench.rst`); one reasoned exclusion | signoff coverage in the CI dry run on 8ae3d96 |
| top setup WNS at SS, placed, `func` (trial bound) | -0.059 ns | -0.042 (15 um band), -0.059 and -0.047 (7:1 strip), -0.060 (34.6 um band, a miss by 1 ps); with the full flow on routed partition views -0.064, -0.071 and -0.070 (misses), then -0.048 with the second electrical repair (met) | top-place-11, 0baf2bd; top-place-12, fc6b633; top-place-13, 5e3d6a0; top-place-14, 8107c12; top-route-5, ead56a0; top-route-6, b6a5f71; top-route-7, 658c475; top-route-8, 015aeee |
| top after its clock tree, `func` | slack at least 0 | setup -0.043 ns at SS (TNS -0.139 ns), hold -0.008 ns at FF; on the global route -0.093 ns (TNS -5.07 ns), hold +0.001 ns, no overflow (top-route-10 on the RTL before 568a399: -0.041 and -0.115 ns) | top-route-11 on partition-route-26's final views, RTL of 568a399 |
| partition setup WNS at SS, placed (trial bound) | -0.059 ns | -0.042 | partition-route-19 (placement of route-18), e92d54f |
| partition setup and hold after the clock tree | slack at least 0 | setup -0.045 ns at SS (input paths through the new pin buffers); on the global route after repair -0.060 ns on two endpoints, hold -0.056 ns | partition-route-19, e92d54f |
| spine tracks at the worst cut (own bound) | 80% | 41.2% (679 of 1,648) | top-place-14 floorplan, 8107c12 |
| partition utilization at RTL freeze | 54% | 52.0% routed: the flow sizes for 50% to route, a miss | partition-route-26, 15cabde (split and swap stage reports) |
| plain channels between partitions | at most 12 um | 8.262 um (FLW-0403, top-place-14); `make check-channels` last run on an earlier placed top | top floorplan log |
| SLVT share of cells | at most 28% | 0% of the synthesized cells; the partition's post-route swaps turned 2,546 cells into LVT and 159 into SLVT for setup and 2 drivers for slew (159 SLVT cells against 47,512 synthesized cells, about 0.3%), and top-route-10's turned 4,476 of its 56,646 cells into LVT and 20 into SLVT (about 0.04%); top-route-11's swap stage turned 4,770 cells for setup and 11 for slew (its SLVT count not read here) | partition-route-26, top-route-10, top-route-11 (swap stage logs) |
| one pin order for all eight placements | one order | 646 pins, all eight R0 | `make check-pin-order` |
| top global and detailed route | no overflow, no marker | no overflow; 7 markers after the route stage (four at the partitions' pin row), 4 after the ECO stage's reroute, all on M3 a few microns above that row; sign-off's routing check: 2 shorts to VDD and 3 M3 rule markers, LVS 1 short (a miss); `make top-gaps` 89 metal gaps (a miss) | top-route-11, 568a399 with the flow of 02a937d; top-signoff-9; top-gaps-11 |
| partition global and detailed route | no overflow, no marker | 1 overflowing gcell at global route (x = 135.66 um, y = 221.73 um); 22 router markers after the route stage, 2 after the ECO stage's reroute (one short of `net1891` to a data macro), none after the split stage's reroute; sign-off's routing check no marker, LVS no short and no open, the DRC deck no marker, and `make partition-gaps` no metal gap on the whole die | partition-route-27, 0143a78; partition-signoff-12 |
| setup and hold at SS and FF with OCV, routed | slack at least 0 | partition: setup +0.0077 ns, the `scan_out` output budgets met; hold -0.060 ns at SS, -0.041 ns at TT, -0.034 ns at FF on the input ports, in both modes (a miss); top: slack passes every mode and corner, setup +0.0050 ns at SS, hold +0.00007 ns (partitions timed by their views) | partition-signoff-12 on partition-route-27; top-signoff-9 on top-route-11 |
| static IR drop (top 2.0%, partition 1.0%) | per level | partition 0.49% VDD, 0.72% VSS, fed at the top's M8 landing points every 12.5 um; top: no figure, the check stops on the locked SRAM macro powers | partition-signoff-12b; top-signoff-9 |
| clock slew at TT | at most 60 ps | passes at both levels: the partition 46.8 ps, the top 37.2 ps (`g_reset_zone[0].rst_copy_reg`) | partition-signoff-10; top-signoff-9 |
| partition power, workload at TT | none | 63.675 mW | partition-signoff-12 |
| flat timing across both levels | met | func at SS: setup -0.042 ns (TNS -0.979 ns), only at partition boundaries (into partition 0 through `cfg_inject[1]`, into partition 1 through `rst_n`, out of partition 0 through `egr_desc[5]`, into partition 3 through `ing_data_valid`); hold at FF -0.0062 ns inside partition 3 and -0.0025 ns into partition 6 (func and shift); shift passes at SS; port budgets: 1,232 of 5,144 pins over 200 ps | flat-7: `make flat-timing` on top-signoff-9's netlist and SPEF (top-route-11) with partition-signoff-11's (partition-route-26), and `make check-port-budgets` |

Every figure that rests on the fakeram macros' typical-only views is an
estimate.

## What is closed and what is open

Closed:

- RTL freeze, declared at commit ead56a0 (`doc/spec.rst`, section RTL
  freeze): both levels' RTL checks pass on the routed netlists but for the
  top's `tool:` row. The partition's cell area at freeze is 8,903 um2; at
  54% its core would be 231.7 x 274.9 um (63,681 um2) and the strip
  2,098.9 x 299.8 um at 7:1.

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  integration notes with the partition's port budgets (`doc/integration.rst`),
  the top floorplan notes and the project's review table
  (`doc/design_review.rst`).
- Murphi models of the messages and of the directory pipeline (`make model`,
  outside CI), each adopted rule switched off once to show its error.
- RTL of both levels, a reference model and a self-checking testbench of
  twelve runs, passing signoff's bench, coverage and mutant checks at both
  levels on 568a399 (mutants: partition 30 of 30 and 18 of 20 in control,
  top 27 of 30 and 19 of 20; survivors analysed in `doc/testbench.rst`).
  Gate-level simulation of the partition's synthesized and final netlists
  (partition-route-26) in the top's bench passes all 24 items, three random
  starts and the all-ones start (partition-signoff-10). The top's own
  gate-level run needs its final netlist.
- Both levels' flows to GDS (`make partition-gds`, `make top-gds`), with
  the macros' pins on routing tracks, output registers under their pins,
  padding of crowded spots by area and by signal pins, a buffer at every
  partition input pin, repair on the global route, a post-route ECO stage
  (`8_eco`) that repairs slew, hold and port buffers with new cells and
  routes the level again, a split stage for the partition (`8_split`)
  that puts buffers along the routed path of each long net with a load over
  the slew limit and routes the design again on its guides, and a swap stage
  (`8_vt`) that turns failing-path cells into their LVT and SLVT twins
  without moving a wire (`runs/partition_eco.rst`). The partition's clock
  tree stage lifts the row clock gates and their root buffers into the band
  above their channels, so that no clock net crosses a macro column
  (`runs/partition_clock_gates.rst`). The route stage saves its database before it
  extracts it, since the extraction drops the router's patches, and the
  final stage stops on a DEF without them (`runs/route_patches.rst`).
- CI within its 20-minute aim (1,050 s in a dry run on 8ae3d96), since the
  partition's channel procedures count each pin's channel once a call
  (`runs/partition_lift_speed.rst`).
- The top's placed timing inside the trial bound in a full run (top-route-8:
  -0.048 ns against -0.059 ns), with a second electrical repair after the
  placement stage's timing repair.
- Both levels' flows through detailed placement, with the top's reset copies
  kept apart and set out by the floorplan, the round-robin choice registered,
  one merge slice per partition, and buffer trees for the scan enable.
- Own checks, each seen to fail on a damaged input: the floorplan check, a
  four-state Icarus check, scan shift simulations of the partition and of the
  top, partition utilization, channel widths, SLVT share, pin order, IR sum,
  flat timing, port budgets, metal gaps over the whole die, and the proof
  under the partition's functional false path from `scan_in`
  (`doc/checks.rst`). The floorplan check and
  `check-utilization` hold the partition to the specification's 54% plus
  or minus two points, and `make signoff` runs the scan shift simulations
  and the floorplan check's chain trace on both levels' final databases.
  On partition-route-26's final database the floorplan check passes every
  item (utilization 52.05%) and the partition's shift run passes (8 chains,
  3,054 shift cycles, 561 s of the run's 900 s time-out); the top's shift
  run passes through partition-route-26's and top-route-11's final
  databases (8 chains, 25,714 shift cycles; its first try there stopped in
  Verilator's hierarchical compile, `runs/top_route_11.rst`). The netlists for these runs
  leave out fill, decap and tap cells.
- The top's hand-off views: `make top-gds` writes its LEF and SS, TT and FF
  Liberty, a corner per session, beside its GDS, netlist, SPEF and SDC
  (`doc/integration.rst`, Hand-off views); written from top-route-11's
  final database and SPEF (960 timing groups in each Liberty view).
- The top's structure check (the descriptor bits that the interface leaves
  zero or ignored are listed with its reasons) and its RTL comparison of
  every register (the arbiter's page queue is two packed vectors, which
  every tool names alike), both on top-signoff-2.

Open, listed in `signoff/pending` with their figures:

- Partition-route-28 (`runs/partition_route_28.rst`) has had no sign-off
  run; the top has not been laid out over it.
- The partition's sign-off on its final GDS (partition-signoff-12 and -12b
  on partition-route-27, `runs/partition_route_27.rst`) misses two items:
  the input ports miss hold at every corner in both modes (-0.060 ns at
  SS, -0.034 ns at FF), since the hold check takes the mean clock arrival,
  from which the budgets count, early-derated with no common-path credit;
  and 10 pins exceed 0.32 ns of slew at SS, the directory tables' four
  clock gate outputs (up to 0.3977 ns) and six row data register inputs
  (up to 0.339 ns); TT and FF pass.
- The partition is sized for 50% utilization to route, below the
  specification's 54%.
- The top's sign-off on its final GDS (top-signoff-9 on top-route-11,
  `runs/top_route_11.rst`): port-register clock skew at SS 0.0614 ns
  against 0.0588 ns (81 of 948 port registers, worst in the ingress
  router; the three port registers of 568a399 are within it); two M3
  shorts of scan enable nets to VDD and one M3 spacing marker left by the
  ECO stage's reroute (routing and LVS); 91 pins over 0.32 ns of slew at
  SS, most of them scan inputs of the arbiter's registers; setup met only
  after 4,770 post-route swaps (the extracted route reads about 170 ps
  worse than the global route, a cause not traced); the level check, open
  while the partition's run is. `flow/patches/reset_gate_patch.tcl` stays
  outside the build and CI: the ECO stage of 568a399 called it to give a
  top routed from the RTL before that commit the port registers' form, and
  a top laid out from the current RTL needs no patch.
- Metal gaps at the top (`make top-gaps` on top-route-11's GDS, row
  `top_metal_gaps`): 87 gaps of 9 nm on M5 at partition pins in all eight
  copies, where the partition's GDS draws its pin rectangle only on the pin
  purpose (M5.PIN) and its own wire covers the rectangle's lowest 40 nm,
  so the top's via pad, landed higher on the rectangle, stands 9 nm from
  it in drawn metal; and one M3 place of 15 nm at the router's spacing
  marker. The stream now draws pin shapes as metal, and partition-route-27's
  GDS has them; the top's GDS on it has not been made.
- `tool:` rows, retried in top-signoff-5, again on signoff 1.6d
  (top-tool-retry), in top-signoff-8 and in top-signoff-9, with the same
  outcome. The top's
  equivalence and RTL checks (every output, register, clock and reset
  proved) fail only on the 41
  partition `scan_in` pins that the top's scan stitch joins to the top's
  flops after synthesis: `[[inserted]]` names only the top's own ports, so
  the command cannot be told of scan rewired between hardened partitions.
  Standing in for it: the partition's own RTL check, which passes with
  `scan_en` at 0 and with `scan_in` unread by its RTL, so those pins cannot
  change a partition's function, and `make scan-sim-top`, which shifts
  through every chain.
- `tool:` row `metal_gaps_drc_deck`: sign-off's DRC runs the flow's deck,
  whose M1 to M3 spacing rules, as written, keep a marker only by the
  lengths of the edges that it touches, so a gap under 18 nm between a
  line end or via pad and a long edge matches no rule, and it reads only
  some windows of a large die. `make partition-gaps` and `make top-gaps`
  stand in over the whole die (`doc/checks.rst`, Metal gaps); each fails a
  GDS with gaps unless `signoff/pending` lists them; the top now has such a
  row (`top_metal_gaps`), the partition none.
- Flat timing of both levels (flat-7: top-route-11 with partition-route-26's
  partitions) misses setup at SS by 0.042 ns, only at partition
  boundaries (into partition 0 through `cfg_inject[1]`, into partition 1
  through `rst_n`, out of partition 0 through `egr_desc[5]`, into
  partition 3), where the top's sign-off, which times the partitions by
  their views, reads +0.005 ns; hold at FF misses by 0.0062 ns inside
  partition 3 and by 0.0025 ns into partition 6. 1,232 of 5,144 partition
  pins take more than their 200 ps inside the partition (705 in flat-6),
  the scan inputs up to 432 ps. The cause of the change from flat-6
  (-0.018 ns, hold met) was not traced.
- The top's power and IR checks stop on the locked limits' macro powers
  for the three SRAMs, which at the top stand only inside the partition, so
  the top has no power or IR figure, and the IR sum of both levels has no
  top input (pending rows beckum_wcb:power:run and beckum_wcb:ir:run).
- The top's DRC deck passed on top-route-11 (top-signoff-9, 1,402 of 7,008
  windows at 14 jobs, inside a whole run of about 6,200 s); its windows
  over 88 of the 89 measured gaps report none of them, which the
  `tool:` row `metal_gaps_drc_deck` now records.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's `lock`, `design`, `bench`, `mutants` and `coverage` checks
at both levels, the partition's flow through detailed placement with its
gates (an unconstrained endpoint, an SDC name that matches nothing, an
illegal macro or an unconnected supply stops it), the floorplan check with
its damaged and crowded cases, and `signoff run --early` on the placed
partition and on the top's synthesized netlist. The floorplan check fails
the partition's utilization (50.99% placed in the CI dry run of fbdedf0
against 54% plus or minus two points); `partition-check` lets that one failing item through only while
`signoff/pending` keeps its `partition_utilization` row, and says so. `make ci` runs three strands side by side (the
partition's flow with the top's early run at 6 threads, and each level's
bench and mutants at 4 jobs), so that 14 of the machine's 15 cores work. A
dry run of `.ci/run` on a fresh clone of 8ae3d96, with an empty HOME and
only the tool paths in its environment, passed in 1,050 s (17.5 minutes)
at the lowest priority beside the top's detailed route, and on a fresh
clone of 337f056 in 966 s beside the top's clocks rerun, inside the
20-minute aim. There the partition's global and detailed placement took
167 s and 250 s (`runs/partition_lift_speed.rst`), and the top's mutant
check, 1,045 s, set the time.

`make signoff` rebuilds both levels to GDS, runs `signoff` whole on the
partition and then on the top, and then the own checks (`signoff-checks`).
The top's GDS comes with its LEF and per-corner Liberty views
(`doc/integration.rst`, Hand-off views). The scan shift simulations of both
levels and the floorplan check, which traces the partition's chains, read
the final databases there (`signoff-scan`). It takes hours and runs outside
CI.

Other targets:

| target | what it does |
|---|---|
| `make model` | both Murphi models and their switched-off rules (needs Debian's `rumur`) |
| `make partition-place`, `partition-cts`, `partition-grt`, `partition-route`, `partition-final`, `partition-gds` | partition stages, a database per stage in `build/wcb_partition/` |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds` | the same for the top in `build/beckum_wcb/`; `top-views` writes the partition's LEF and per-corner Liberty, each corner in a session of its own |
| `make top-handoff-views` | the top's LEF and SS, TT and FF Liberty in `build/beckum_wcb/views/`, from its final database and SPEF, part of `top-gds`; `TOP_VIEW_SOURCE=5_dpl` writes them from the placed top |
| `make top-tracks` | spine track count at the top floorplan, and `top-tracks-bad` |
| `make xcheck`, `make xcheck-bad` | four-state check of the top and its damaged cases |
| `make scan-sim`, `make scan-sim-bad` | scan shift simulation of the placed partition, or of `SCAN_DB` (Icarus, about 7 minutes each) |
| `make scan-sim-top`, `make scan-sim-top-bad` | scan shift through the top's eight chains and all partitions, placed or `TOP_SCAN_DB` and `PARTITION_SCAN_DB` (Verilator, about 4 minutes) |
| `make checks`, `make checks-bad` | utilization, channels, SLVT, pin order, IR sum, flat timing, port budgets and the proof under the partition's functional false path from `scan_in` (`check-scan-func`); `CHECK_INPUTS=placed` runs them on the placed databases |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command, which judges every check; only its SIGNOFF PASS is a sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout (its Python module, found through `$PYTHON_EXE`, streams the GDS), GNU
make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
`rumur`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | reference model, testbench and the clock gate's behaviour |
| `model/` | Murphi models |
| `constraints/` | one SDC per level, modes by case analysis on `scan_en` |
| `flow/` | the team's Tcl library and each level's flow files |
| `scripts/` | floorplan check, spine track count, own checks, layout picture, and the lift positions dump that compared two versions of the channel procedures |
| `tests/` | four-state check, scan shift simulations and the damaged cases of every own check |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration notes, models, review table |
| `runs/` | run table and records |
