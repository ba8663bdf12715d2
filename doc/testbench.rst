Top-level testbench
===================

The testbench ``wcb_tb`` drives ``beckum_wcb`` as the host DMA and the flash
back end would, and checks every drained beat against a transaction-level
reference model, ``wcb_ref_model``. Both are written from the interface
specification and the specification alone. The partitions are tested where
they stand, as the eight placements inside the top.

Reference model
---------------

The model keeps, for each partition, the two directory tables of the
specification (``h0``, ``h1``, table 0 first, one move per displacement step,
eviction of the entry in hand after the 32nd move), the page records with the
last write of each sector, and the drain queue. It is updated in stream order
when the bench posts a packet, so it always describes the stream up to the
last packet sent. Its rules:

* A sector that is absent takes a slot. When all 16 slots of a partition hold
  directory sectors, the oldest partial page (first sector probed earliest) is
  queued. A page on the drain queue, or being drained, keeps its slots until
  its last beat has been seen at ``out_``.
* A flush queues every partial page of every partition. Pages queued by one
  flush in one partition form a set whose order the interface leaves free.
* ``INJECT`` applies to beat 0 of the next sector packet in the stream, since a
  configuration packet can only stand between packets. Mode 1 is corrected on
  the way out, mode 2 comes out as stored with ``out_err`` and sets bit 48 from
  that beat to the end of the sector.
* A short sector is padded with zero beats and a long one is cut at 128 beats.
  Both are marked bad. Reserved kinds and configuration packets longer than a
  beat change nothing.

Beat data is a hash of a 31-bit seed and the beat number. Seed bit 31 inverts
the beat, so a complement overwrite is the same seed with bit 31 set, and seed
0 gives all zeros.

Checks in every run
-------------------

* Every beat taken at ``out_`` equals the model's prediction: ``out_data``,
  ``out_err`` and all 64 bits of ``out_desc`` (page number with ``lp[2:0]``
  restored, sector, host tag of the last write, partial, bad, sticky double
  error, partition, zero bits 63:52), and ``out_first``/``out_last`` framing.
* A page starts only at the head of its partition's queue, or within the head
  flush set, and no page starts inside another. The order between partitions
  is not checked.
* No page starts without an accepted drain request.
* While ``out_valid`` is high and ``out_ready`` low, every ``out_`` output
  holds.
* ``drain_ready`` is never low for five cycles while fewer than 13 requests
  are outstanding, and
  at the end of the run exactly 15 more requests are taken with nothing to
  drain, with no further beat in the next 300 cycles.
* At most two beats are taken while a short sector is padded.
* During reset, from the fourth edge at which ``rst_n`` is sampled low, and in
  the first cycle after it, ``in_ready``, ``drain_ready`` and ``out_valid`` are
  low. ``drain_ready`` stays low until the sixth edge that samples ``rst_n``
  high (the fifth after the first) and is high at that edge.
* Every run ends with a flush and drains every page. Any partial page left in
  the model then fails the run.

A watchdog ends a run that makes no transfer for 6,000 cycles or runs past
100,000 cycles (400,000 in the ``ecc`` run).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - run
     - stimulus and run-specific checks
     - design review row, protocol model case
   * - ``workload``
     - 24 full pages back to back at one beat per cycle, over every partition
       and then alternating between partitions 0 and 7. Draining starts after
       the fourth page and then runs continuously behind the ingress. Eight one-sector pages (made by a flush)
       alternate between partitions 0 and 7, and three pages each of
       partitions 3 and 0 drain alone. The one-sector and one-partition groups
       must drain with no idle cycle. Prints ``ingress_gbyte_s`` and
       ``drain_gbyte_s``.
     - 2, 10, 18, 19
   * - ``latency``
     - Right after reset, in every partition, a page is queued in slots 3, 4,
       0 and 1 with slot 5 free, and a new sector is written while it reads
       slot 4. By the allocator's rule the sector lands in a row without a
       queued sector, so the page must drain with no idle cycle. The case is
       then repeated with the page's second sector in rows 3 to 6 (filler
       pages of sectors 0, 1 and 3 hold the rows below), one round per row
       after a reset: every row in partition 0, and rows 3, 4, 5, 6, 3, 4 and
       5 in partitions 1 to 7. Then one page drained alone from each
       partition, full and one-sector.
       Latency is counted from the edge of the drain transfer to the edge at
       which ``out_valid`` is first sampled high, and must be at most 12.
       Prints ``drain_latency_cycles`` (the worst).
     - 12
   * - ``overwrite``
     - Slot reuse with all-ones then all-zeros data, a complement overwrite
       back to back with a 50-cycle pause before its last beat, an overwrite
       paused twice and flushed at once with a drain request waiting, a page
       completed by a paused sector, a paused overwrite whose page the next
       sector evicts, completion then rewrite then flush, 20 overwrites of one
       sector with no drain request (bounded time), and an overwrite of a page
       that sixteen one-sector pages evicted.
     - 3, 9, 10; cases 3, 5, 6, 9
   * - ``displacement``
     - Tags that collide in both hashes (two live together, the next three
       run 32 moves), chains of 7, 9, 11 and 13 moves that end in a free place
       followed by hits on chain members (at least one chain in every
       partition), completion of the oldest page by
       the sector that takes the last slot (no eviction), and a partition
       filled so that the oldest page is evicted. In partition 4, two
       colliding one-sector pages and 13 others leave one free slot, and a
       third colliding tag takes it with a 32-move chain that queues its
       page in hand. Of two drain requests only that page may be served until
       the next sector, since the queue is not empty. A sector for the full
       partition may have at most two beats taken before a drain. First after
       reset, a capacity eviction in every partition whose oldest page sits
       between younger pages, in slot 1, 2 or 3, or in slot 5 (partition 0) or
       8 (partition 4) behind two drained pages. The partitions then stay full
       with one page queued for 400 cycles, and a spare drain request must
       not be served before the final flush.
     - 10; cases 8, 10
   * - ``flush``
     - A flush with no partial page right after reset. Then, before any
       sector, a one-sector page of partition 2 (sector 2 in slot 0) is
       flushed and read ahead with no drain request, and three new pages of
       partition 2 follow, the first in slot 1 beside it, then one of
       partition 5. All six packets must be taken within 1,000 cycles of the
       first, where 769 are needed. Then two flushes back to back, a new page
       right behind a flush, partial pages of one to three sectors in every
       partition flushed and written again at once, configuration writes to
       unused addresses, a one-sector page followed by full pages of the same
       partition, a flush right behind a 9-move chain, both tables valid at
       index 31 in every partition (and at index 12 in four) before a flush,
       and fifteen partial pages in one partition. The table 1 entry at index
       31 holds sectors 0, 1 and 3, and a spare drain request waits 300 cycles
       before the flush, in which no page may start.
     - 17, 18; cases 1, 2, 7
   * - ``ecc``
     - Single and double injections in one page, an injection between
       back-to-back sectors, bits at lane edges on every partition, cancel
       (modes 0 and 3) and replacement, an injection that stays pending
       across a reserved packet, a long configuration packet, another
       register and a flush, and injections on a double error that is
       overwritten, a short sector and a long sector. Then two rounds of
       sixteen one-sector pages per partition, each with a single flip, so
       that every row of every partition takes a flip in each of its four
       64-bit lanes. All must come out corrected with no ``out_err``. Last,
       65 full pages per partition, which queue as they complete and drain
       behind the ingress. Sector ``n`` of the first 64 flips bit
       ``(65 * n) % 256``, so every data bit of every partition is corrected
       once. The last page has a double flip in each lane, at offsets 0, 63,
       42 and 21 in turn, so that every bit of the injected index above bit 0
       is both set and clear in every partition.
     - 5, 6
   * - ``malformed``
     - ``in_last`` after 1, 2, 33, 64, 70, 100 and 127 beats, and sectors of
       129 to 256 beats, reserved kinds of 1 to 140 beats, long flush and
       inject packets, a short sector that completes a page and a long one.
       Descriptor bits 61:46 and the descriptor on later beats carry noise.
     - 7
   * - ``backpressure``
     - A page of partition 0 (then 7) whose last sector shares a row with a
       sector overwritten eight times while it drains, with the next
       partition's page ready and requested. The same with a one-sector page
       evicted by a 32-move chain. A row wait may last at most two sectors
       plus 16 cycles. Then random, burst and long ``out_ready`` stalls, and
       one-sector pages next to a full page of another partition, which must
       drain with no idle cycle.
     - 8, 16; case 4
   * - ``reset``
     - Four resets at random points in mid-traffic, three at the minimum of
       16 cycles and one of 40, one while ``out_valid`` is held by a low
       ``out_ready``. A sector and a drain request are offered during reset
       or exactly in the first cycle after it and must then be served. At
       most two beats may be taken in the 32 cycles after reset. A fifth
       reset falls while a full page drains with ``out_ready`` high, a sector
       is in mid-packet and a drain request is offered, and the host and back
       end keep offering through its fourth edge. The run fails unless all
       three ports transferred at the third edge.
     - 13
   * - ``random`` (seeds 1 to 3)
     - 110 operations: sectors to working sets of six pages per partition
       (three with colliding tags in partitions 1 and 5, half the traffic on
       one of them), short, long and paused sectors, flushes, injections,
       junk and long configuration packets, reserved packets, idle gaps,
       ``out_ready`` modes and slow drain requests, and one reset.
     - 4
   * - all
     - A new slot is sent only while the partition keeps at most 15 slots in
       use counting queued pages, or when the sixteenth is taken with nothing
       queued, so that every eviction follows from the stream alone.
     -

Results
-------

Verilator 5.046, the RTL as of this writing, ``+period_ns=1.176``, one thread
per run, four runs at a time, in signoff's bench check of the top on a machine
shared with a layout run:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - seconds
     - figures
   * - workload
     - pass
     - 22,929
     - 1.5
     - ``ingress_gbyte_s`` 27.127, ``drain_gbyte_s`` 27.200
   * - latency
     - pass
     - 70,054
     - 6.1
     - ``drain_latency_cycles`` 9 (every partition)
   * - overwrite
     - pass
     - 20,644
     - 1.5
     -
   * - displacement
     - pass
     - 92,689
     - 6.5
     -
   * - flush
     - pass
     - 40,078
     - 3.1
     -
   * - ecc
     - pass
     - 341,312
     - 25.7
     -
   * - malformed
     - pass
     - 4,705
     - 0.3
     -
   * - backpressure
     - pass
     - 24,023
     - 1.8
     - row waits of 146 (full page) and 247 cycles (one-sector page)
   * - reset
     - pass
     - 18,164
     - 1.4
     -
   * - random, seeds 1, 2, 3
     - pass
     - 17,512, 14,418, 15,797
     - 1.3, 1.0, 1.1
     -

The twelve runs took 51 s together in that check, and between 38 and 54 s in
eight checks of both levels as the load on the machine changed, so they stay
within signoff's 40 s only on a quiet machine. In paired runs under one load,
the bench before the fourth-edge reset, read-ahead and full-partition chain
cases took 48 and 52 s, and the present bench 51 and 52 s. The three cases add
5,652 cycles to the runs (0.8%). The ``ecc`` run is the longest,
and its bit sweep alone takes about 269,000 cycles, about one sector per 128
cycles for 2,080 sectors. Displacement stays about 7,300 cycles inside the
watchdog. An earlier version of the bench compiled and
ran in Icarus Verilog 13 (``-g2012``), where the malformed run passed in 20 s.
The present version has not been tried there.

Most checks were seen to fail, either on the first RTL that compiled (a
one-cycle gap between pages of one partition, a 256-cycle row wait against
the earlier one-sector bound) or on outputs corrupted one at a time in a
wrapper kept outside the repository (a data bit, the partial, partition, host
tag and sticky bits, an early ``out_last``, a spurious ``out_err``,
``out_data`` moving while stalled, ``in_ready`` high in reset, ``drain_ready``
late after reset). The three two-beat limits were seen to fail only in their
first form, which allowed no beat at all; no RTL has yet taken a third beat.
The row-preference case was seen to fail on a copy of the allocator kept
outside the repository, with the preference of slot 12 inverted: the pages of
partitions 0 and 4 waited 109 cycles in their row 6 cases. On similar copies,
the spare request before the flush failed with table 1's completion test
treating sector 2 as present, and the eviction in partition 0 failed (the run
stalled) with slot 5 always counted younger than slots 0 to 4.

The fourth-edge reset check, the read-ahead case and the full-partition chain
case were seen to fail on RTL without the logic that they check: all three
ports high at the fourth reset edge, ``in_ready`` held low for good behind the
second beat of the fourth sector (2 of 6 packets left after 1,000 cycles), and
the oldest page drained behind the chain's page.

The bit sweep was seen to fail on copies of the RTL kept outside the
repository: with the correction of bit 47 in lane 1 of partition 1 removed
(at the flip of that bit, cycle 251,093), and with an injected index bit
stuck at 1 in one partition (bit 5 in partition 7, bit 7 in partition 6),
which only the double-flip pages at the end of the run caught.

Coverage
--------

The coverage check of signoff runs the twelve runs with line and branch
coverage and counts every module once over all its instances. Both arms of
each ``if`` and ``?:`` and every case item count as branches. The partition's
figures come from the same runs, through ``dut.g_part[0].u_part`` to
``dut.g_part[7].u_part``. The specification asks for 90% of lines and of
branches at each level.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - points left out
   * - ``wcb_partition``
     - 597 of 597 (100%)
     - 263 of 263 (100%)
     - 1
   * - ``beckum_wcb``
     - 934 of 935 (99.9%)
     - 419 of 420 (99.8%)
     - 1

The one point missed at the top is the ``else`` arm of the arbiter's ready
queue write in ``wcb_drain_arbiter``, taken when a page becomes ready while
another page of the same partition waits unstarted. A page is reported ready
once its first four beats are in the 16-beat read-ahead buffer, and a waiting
page of at least 128 beats keeps that buffer full, so no stream reaches it.
The empty flush at the start of the ``flush`` run, which meets every
directory in its reset clear, is the only case that sets the directory's
pending flush.

Before the exclusion below, the default arm of the directory's state case
was the only point not reached, at both levels (lines 99.64% and branches
99.59% at the partition). The exclusions stand in both sign-off
configurations as ``[[coverage.exclude]]``, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - module
     - line
     - reason
   * - ``wcb_directory``
     - ``default: begin`` of the next-state case
     - ``state_q`` is only ever loaded with the five codes of ``state_t``
       (reset gives ``CLEAR``), so codes 5 to 7 never occur. The arm is a
       defensive default that returns such a code to ``IDLE``.

Mutant survivors
----------------

The mutant check draws from the RTL as Yosys reads it, with its default seed.
On the present bench and RTL the partition's draw catches 30 of 30 mutants
(2 more proved equivalent) and 18 of 20 in control logic, and the top's 27 of
30 and 19 of 20 (1 more proved equivalent), against bars of 26 and 14. The
bit sweep of the ``ecc`` run catches the top's mutant 4 (bit 47 of lane 1 in
partition 1 never corrected), which the random bit per lane had missed.

The mutants that survive change nothing that the runs can check at the
ports. We tried each of them on a copy of the RTL kept outside the
repository, with the change made in all eight partitions. All twelve runs
passed, and except for top 28 every transfer at the ports came in the same
cycle as without the change.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - mutant
     - change
     - why no run fails
   * - top 12
     - ``inject_q[2]`` of partition 3 stuck at 0
     - The bit is the low bit of the injected bit index. A single flip is
       corrected at either bit, and a double flip of ``b`` and ``b ^ 1``
       flips the same pair.
   * - top 21
     - the sector descriptor of partition 0's assembler loaded in every
       cycle, not only at a sector's first read
     - The register loaded is the one of the sector being read, and its
       slot, sector and page flags do not change until the read engine
       moves on, because a queued slot is never written. The engine then
       switches to the other register. The sector that used the other
       register has left the 16-beat buffer by the time the engine comes
       back to it, 128 reads later.
   * - top 28
     - ``evict_busy_q`` of partition 2 inverted
     - Outside an eviction the flag alternates every cycle, so a credit, an
       eviction request or a flush walk can start one cycle later. During an
       eviction the directory is busy and blocks the same requests. On the
       copy the transfers at the ports moved by a few cycles, and pages of
       different partitions left in another order in places. The interface
       leaves both free, so no check of ours can fail on it.
   * - top 110
     - the walk's index cleared on ``spill_q`` instead of on its absence
     - When index 31 holds an entry in each table, the walk makes a second
       pass over both tables. That pass finds no valid entry. Sixteen slots
       allow at most eight indices with two entries, so the longest walk
       grows from about 42 to about 76 cycles (68 in the ``flush`` run,
       where every partition made the second pass). The router holds every
       sector for 128 cycles after a flush anyway.
   * - partition 108
     - the clock gate enable of row 3 stuck at 1
     - The added edges load the row's state flags with the zeros they hold
       and the output register with zeros, and the macros see ``ce`` low.
       The address and data registers do take new values, but the macros
       use them only at an access, whose edge loads them in either case.
   * - partition 109
     - table 1 read in every state
     - The directory uses a table's read data only in the cycle after a
       read that it asked for itself (probe, eviction probe, displacement
       step or walk), so the extra reads change data that nothing uses.

Limits
------

* The bench assumes ``ROWS`` = 8, the default, for the 16-slot capacity.
* Round-robin fairness between partitions is not checked, only that every
  page is legal for its partition.
* The row-conflict cases place sectors in given rows by the allocator's rule
  of the specification. If the allocator chose other slots the runs would
  still check the pages, but no row wait would occur. The notes that each run
  prints show the wait.
* The eviction, row preference, read-ahead and every-row injection cases
  start right after reset, because only then is the slot held by each
  partition's credit known (slot 0). Later cases cannot tell which slot a
  sector takes.
* Row preference is checked in rows 2 to 6. The case queues the even slot
  of the row and expects the odd one to be passed over. A wrong preference
  for the even slot moves the page's second sector into the odd slot, and
  the new sector then lands beside it. Row 7 is not checked, because the
  case needs a free row above the one under test. A wrong choice there only
  delays a drain.
* Some faults cannot show at the ports and are not tested: the low bit of
  the injected bit index (a single flip is corrected either way, and a double
  flip of ``b`` and ``b ^ 1`` is the same pair), a row's clock or macros
  enabled while idle, and extra reads of a directory table. A flush walk
  that reads the tables a second time ends well inside the router's
  128-cycle hold after the flush.
* The cycle in which a partition gives a credit, asks for an eviction or
  starts a flush walk is not checked, because the interface does not fix it.
  A fault that delays one of these by a cycle passes every run.
* ``scan_en`` is held at 0 and ``scan_out`` is not checked.

Scan shift of the top
=====================

``make scan-sim-top`` shifts a pattern through the eight chains of the placed
top, through the top's own flops and all eight placements of the partition.
``make scan-sim-top-bad`` runs the same on a damaged copy and expects exactly
the damaged chains to fail. ``make scan-sim`` covers the partition alone.
``make signoff`` runs both on the final databases of both levels, since the
clock tree, ECO, split and swap stages put hold buffers and splits on the
scan nets after placement.

Inputs
------

* The netlists of the placed top (``build/beckum_wcb/5_dpl.odb``) and of the
  placed partition (``build/wcb_partition/5_dpl.odb``), or of the databases
  that ``TOP_SCAN_DB`` and ``PARTITION_SCAN_DB`` name, written by
  ``tests/scan/write_verilator_netlist.tcl``. The partition is a black box in
  the top's database, so its netlist is written separately.
* The chain lengths from the two stitch reports in the ``4_gpl`` logs: the
  top's flops by chain and the partition's chains. Chain ``k`` of the top
  passes chain ``k`` of every placement, so its length is the top's count
  plus eight times the partition's. A run fails when a log is newer than its
  database, so the lengths always describe the netlist simulated.
* The kit's cell models, the project's ``ICGx1_ASAP7_75t_R`` and the macro
  models, as in the partition run. The kit models RVT cells only, so both
  runs compile a copy of every model under its LVT and SLVT name for the
  swapped cells and the fill of a final database.

Simulator
---------

We use Verilator 5.046 rather than Icarus. The partition run in Icarus took
396 s for 3,058 shift cycles; the top has more than eight times the cells
and needs about eight times the cycles. Flattened, the top did not finish
verilating in 17 minutes, so the partition is verilated once as a
hierarchical block. Three things differ from the partition run:

* Verilator 5.046 evaluates the edge rows of the kit's ``altos_dff``
  primitive while the clock is high: in a chain of three SDFH flops one bit
  reached the third flop in one cycle. ``tests/scan/altos_dff.v`` stands in
  for that primitive, and the run names its instances, which Verilator needs
  for a module. The rest of each cell is the kit's model.
* Verilator rejects an instance named like a net of its module, as the
  resizer names its buffers. Such instances take a ``_cell`` suffix in the
  netlist written for the run.
* The simulation has two states, so nothing is unknown. Every flop starts at
  a random value, and the functional inputs take new random values in every
  cycle instead of being left open.

Bench
-----

``scan_top_tb`` holds ``rst_n`` at 1 and ``scan_en`` at 1 and clocks at
100 MHz. It shifts zeros for the longest chain plus 64 cycles, then a one on
every chain as a marker, then random bits for as many cycles again. For each
chain:

* The length is the number of cycles from the end of the flush to the
  marker at ``scan_out``. A chain whose output does not move after the flush
  is reported broken.
* Every bit after that length is compared with the pattern, inverted when
  the length is odd, since SDFH has only ``QN``.
* The chain passes when the length equals the flow's and no bit differs. The
  run prints ``SCAN PASS`` or ``SCAN FAIL`` as the partition run does.

The run also fails before simulating when a net of the placed database has a
port's name but is not on that port: the netlist writer writes such a net
under the port's name, which joins it to the port. It fails as well when
Verilator reports a net with two drivers, because a two-state simulation
resolves them without a trace.

Results
-------

On the placed top of this writing the run stops at the port check: after the
top's stitch, the nets named ``scan_out[0]`` to ``scan_out[7]`` join the
eighth placement's ``scan_out`` to the first flops east of it, while the
ports are on the last flops' outputs. Written as it is, the netlist drives
each ``scan_out`` from both. Simulated that way on the previous placed top,
every chain came out 415 or 416 flops short, the top's flops east of the
eighth placement (416 on chain 0).

With those eight nets renamed in a copy of the database, the run passed
with the partition database the top was built against and again with the
partition placed after it, with the same figures:

.. list-table::
   :header-rows: 1

   * - chain
     - top flops
     - partition chain
     - flow length
     - measured
   * - 0
     - 840
     - 1,496
     - 12,808
     - 12,808
   * - 1
     - 838
     - 1,497
     - 12,814
     - 12,814
   * - 2
     - 837
     - 1,497
     - 12,813
     - 12,813
   * - 3
     - 836
     - 1,497
     - 12,812
     - 12,812
   * - 4
     - 836
     - 1,496
     - 12,804
     - 12,804
   * - 5
     - 833
     - 1,497
     - 12,809
     - 12,809
   * - 6
     - 833
     - 1,497
     - 12,809
     - 12,809
   * - 7
     - 832
     - 1,497
     - 12,808
     - 12,808

All 25,756 shift cycles matched on every chain. The run took 225 s: about
1 s for the netlists, 207 s to build with two jobs and 17 s to simulate.

The damaged case, ``tests/cases/scan_top_damaged_chains.tcl``, leaves open
the scan input of the 21st top flop of chain 2 and bypasses one top flop of
chain 6, both west of the first placement. Chain 2 was reported broken,
chain 6 measured 12,808 against 12,809, the other six passed, and the run
ended ``SCAN FAIL: 2 of 8 chains`` (245 s).

Limits
------

* Only shift is simulated; no capture cycle with ``scan_en`` at 0 is run.
* Cells have no delays, so hold on the chain links is left to timing.
* A cut chain shows as a constant, not as an unknown value.
