# Beckum-WCB

Beckum-WCB is the write-coalescing buffer of our PCIe 6.0 SSD controller. It
collects 4 KiB host sectors from a 256-bit ingress stream into 16 KiB flash
pages and hands finished pages to the flash back end on a 256-bit egress
stream, one beat per cycle each way at 850 MHz (27.2 GB/s). It is built in
ASAP7 as a top level, `beckum_wcb`, with eight placements of one hardened
partition, `wcb_partition`, which holds a two-table cuckoo directory, sixteen
sector slots in eight slot rows and a page assembler with SEC-DED check bits
(26 SRAM macros per partition, 208 in all).

![The partition after detailed placement](runs/img/partition_placed.png)

The partition after detailed placement (run partition-place-2): macros dark
blue, standard cells shaded by density, signal pins red on the north edge.

The design is **not signed off**. The RTL, the testbench, the protocol
models and both levels' flows through detailed placement are in; the clock
trees, routing, GDS and the whole sign-off run are still to come.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| ingress throughput (`bench_ingress_gbyte_s`) | at least 27.0 GB/s | 27.127 | bench-1, signoff bench check, 7a33745 |
| drain throughput (`bench_drain_gbyte_s`) | at least 27.0 GB/s | 27.200 | bench-1, 7a33745 |
| drain latency without contention (`bench_drain_latency_cycles`) | at most 12 cycles | 9 | bench-1, 7a33745 |
| partition setup WNS at SS, placed (trial bound) | -0.059 ns | 0.000 | partition-place-2, 7a33745 |
| top setup WNS at SS, placed (trial bound) | -0.059 ns | -3.270 in `func`, best -1.705 (open) | top-place-5 and top-place-2, see runs/ |
| partition utilization at RTL freeze | 54% | 54.3% placed | partition-place-2, 7a33745 |
| plain channels between partitions | at most 12 um | 8.208 um (floorplan) | top-place-1 |
| SLVT share of cells | at most 28% | 0% (RVT only) | partition synthesis, 4be2104 |
| partition cells (size bound 1.5 x 50,000) | 75,000 | 43,768 | partition synthesis, 4be2104 |
| top's own cells (size bound 1.5 x 32,000) | 48,000 | 24,655 | top synthesis |
| setup and hold at SS and FF with OCV, routed | slack at least 0 | not run | |
| static IR drop (top 2.0%, partition 1.0%) | per level | not run | |
| flat timing across both levels | met | not run | |

Every figure that rests on the fakeram macros' typical-only views is an
estimate.

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  integration notes with the partition's port budgets (`doc/integration.rst`)
  and the project's review table (`doc/design_review.rst`).
- Murphi models of the messages and of the directory pipeline (`make model`,
  outside CI): no error, and each adopted rule is switched off once to show the
  error it prevents (`doc/models.rst`).
- RTL of both levels, a reference model and a self-checking testbench of
  twelve runs (`doc/testbench.rst`), passing signoff's bench check at both
  levels, and its mutant check at both levels (the top's draw catches 26 of
  30 mutants and 17 of 20 in control logic).
- Partition flow through detailed placement, with scan stitched into eight
  chains, and its floorplan check, seen to fail on a damaged copy.
- A four-state Icarus check of the top and a scan shift simulation of the
  placed partition, each seen to fail on a damaged input.

Open, each listed in `signoff/pending` with its figure where the check runs:

- Top-level placement timing (WNS -1.705 ns at SS in `func`) and the spine
  track count (87% of the free M6/M4 tracks at the worst cut). Synthesis
  merges the four zone copies of the reset register into one.
- Clock trees, routing, GDS, hand-off views and the whole sign-off run at both
  levels; flat timing, IR and the other own scripts of the full pass.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's `lock`, `design`, `bench` and `mutants` checks at both levels, the
partition's flow through detailed placement with its gates (an unconstrained
endpoint, an SDC name that matches nothing, an illegal macro or an unconnected
supply stops it), the floorplan check and its damaged case, and
`signoff run --early` on the placed partition and on the top's synthesized
netlist. It took 30 minutes on a fresh checkout (1,791 s), half of it in the
top's mutant run.

Other targets:

| target | what it does |
|---|---|
| `make model` | both Murphi models and their switched-off rules (needs Debian's `rumur`) |
| `make partition-place` | partition from synthesis to detailed placement, a database per stage in `build/wcb_partition/` |
| `make top-place` | the top from synthesis to detailed placement in `build/beckum_wcb/` |
| `make xcheck`, `make xcheck-bad` | four-state check of the top and its damaged cases |
| `make scan-sim`, `make scan-sim-bad` | scan shift simulation of the placed partition (about 7 minutes each) |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command, which judges every check; only its SIGNOFF PASS is a sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout, GNU make and Python 3, with the ASAP7 platform of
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
| `scripts/` | floorplan check, spine track count, layout picture |
| `tests/` | four-state check, scan shift simulation and their damaged cases |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration notes, models, review table |
| `runs/` | run table and records |
