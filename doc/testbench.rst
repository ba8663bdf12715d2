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
* During reset, from the fifth edge at which ``rst_n`` is sampled low, and in
  the first cycle after it, ``in_ready``, ``drain_ready`` and ``out_valid`` are
  low. ``drain_ready`` is high six edges after ``rst_n`` is sampled high.
* Every run ends with a flush and drains every page. Any partial page left in
  the model then fails the run.

A watchdog ends a run that makes no transfer for 6,000 cycles or runs past
100,000 cycles.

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
     - Right after reset, in every partition, a page is queued in slots 3, 5,
       0 and 1 and a new sector is written while it reads slot 5. By the
       allocator's rule the sector lands in a row without a queued sector, so
       the page must drain with no idle cycle. Then one page drained alone
       from each partition, full and one-sector.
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
       filled so that the oldest page is evicted. A sector for the full
       partition may have at most two beats taken before a drain. First after
       reset, a capacity eviction in every partition whose oldest page sits in
       slot 1, 2 or 3 between younger pages. The partitions then stay full
       with one page queued for 400 cycles, and a spare drain request must
       not be served before the final flush.
     - 10; cases 8, 10
   * - ``flush``
     - A flush with no partial page, two flushes back to back, a new page
       right behind a flush, partial pages of one to three sectors in every
       partition flushed and written again at once, configuration writes to
       unused addresses, a one-sector page followed by full pages of the same
       partition, a flush right behind a 9-move chain, both tables valid at
       index 31 in every partition (and at index 12 in four) before a flush,
       and fifteen partial pages in one partition.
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
       64-bit lanes. All must come out corrected with no ``out_err``.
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
       most two beats may be taken in the 32 cycles after reset.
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
per run, four runs at a time:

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
     - 1.3
     - ``ingress_gbyte_s`` 27.127, ``drain_gbyte_s`` 27.200
   * - latency
     - pass
     - 31,796
     - 2.2
     - ``drain_latency_cycles`` 9 (every partition)
   * - overwrite
     - pass
     - 20,636
     - 1.2
     -
   * - displacement
     - pass
     - 87,800
     - 6.3
     -
   * - flush
     - pass
     - 33,164
     - 2.2
     -
   * - ecc
     - pass
     - 72,443
     - 4.9
     -
   * - malformed
     - pass
     - 4,703
     - 0.4
     -
   * - backpressure
     - pass
     - 23,998
     - 1.7
     - row waits of 146 (full page) and 247 cycles (one-sector page)
   * - reset
     - pass
     - 16,771
     - 1.2
     -
   * - random, seeds 1, 2, 3
     - pass
     - 17,511, 14,418, 15,907
     - 1.3, 1.1, 1.2
     -

All twelve runs take about 25 s. An earlier version of the bench compiled and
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

Limits
------

* The bench assumes ``ROWS`` = 8, the default, for the 16-slot capacity.
* Round-robin fairness between partitions is not checked, only that every
  page is legal for its partition.
* The row-conflict cases place sectors in given rows by the allocator's rule
  of the specification. If the allocator chose other slots the runs would
  still check the pages, but no row wait would occur. The notes that each run
  prints show the wait.
* The eviction, row preference and every-row injection cases start right
  after reset, because only then is the slot held by each partition's credit
  known (slot 0). Later cases cannot tell which slot a sector takes.
* Row preference is checked only for a free slot in row 2 beside a queued
  one. A wrong choice in another row only delays a drain, and no run checks
  that.
* Some faults cannot show at the ports and are not tested: the low bit of
  the injected bit index (a single flip is corrected either way, and a double
  flip of ``b`` and ``b ^ 1`` is the same pair), a row's clock enabled for
  one more cycle after its last write, and a row's macros enabled while idle.
  A flush walk that reads the tables a second time after its last index only
  delays the partition's next credit, and no run checks that delay.
* ``scan_en`` is held at 0 and ``scan_out`` is not checked.
