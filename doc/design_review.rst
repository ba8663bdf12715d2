Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below comes with a case that fails on the plan as it stood, and
the plan was fixed for each. Rows 16 to 19 come from a second reading of the
plan, and the specification already fixes them in the sections named.

A run or script marked "planned" does not exist yet, and one marked "open"
runs but misses its target. The testbench runs are
workload, latency, overwrite, displacement, flush, ecc, malformed,
backpressure, reset and random seeds. "Message model" and "directory model"
are the two protocol models that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 32 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - One egress bus per partition, merged in the east zone: west of
       partition 7 the cut holds about 2,460 wires against 828 M6 tracks.
     - high
     - A single egress bus along the spine. Each partition drives zeros
       unless it holds a credit, and a merge slice at its drop ORs it in.
     - top floorplan track count (``scripts/count_spine_tracks.tcl``, 87%
       of the free tracks at the worst cut, open); top global route without
       overflow (planned)
   * - 2
     - The arbiter grants the next page only after the last beat reaches the
       east zone: about 7 idle cycles per 512-beat page, 26.8 GB/s.
     - high
     - Per-page ready pulses with beats prefetched, one beat credit per cycle
       against reserved egress FIFO entries, and the same credit-to-east
       latency for every partition.
     - workload run, back-to-back drains from partitions 0 and 7 with
       one-sector pages, ``drain_gbyte_s`` 27.200
   * - 3
     - The kit's fakeram models OR a write into the old word: a reused slot
       reads the old sector ORed with the new one.
     - high
     - The project's own models of all three macros write plainly and return
       the old word on a same-address read.
     - overwrite run, slot reuse and complement overwrite
   * - 4
     - The arbiter restores the page number from the partition alone: page
       0xF comes back as 0xE.
     - high
     - ``lp[2:0] = p ^ fold(tag)``, with one fold module in router and
       arbiter.
     - random seeds run, page number of every drained page
   * - 5
     - One 64-bit descriptor per page cannot hold four host tags, and a
       double error in beat 300 is found after it left.
     - medium
     - ``out_desc`` per sector, held on each of its beats, with a sticky
       double-error bit valid on the last beat, and ``out_err`` per beat.
     - ecc run, single and double errors in several beats
   * - 6
     - An error injection written after sector N rides the descriptor path
       and lands on N's last beats.
     - low
     - Injections ride the data delay line with the beat they apply to.
     - ecc run, injection between back-to-back sectors
   * - 7
     - A packet with ``in_last`` at beat 64 leaves a fill count at 64 and
       blocks the partition. ``in_last`` at beat 200 writes into the
       neighbouring slot.
     - high
     - The router delivers exactly 128 beats: it pads a short sector and
       marks it bad, drops beats after the 128th and drops reserved kinds.
     - malformed run, early and late ``in_last``, reserved kind, long
       configuration packet
   * - 8
     - Overwrites of a sector whose row holds the draining page keep the row
       busy, so the drain stops and every partition behind it waits.
     - high
     - A started sector keeps its row. While a read waits on a row the
       partition gives no credit, so the wait is at most one sector.
     - backpressure run, repeated overwrites during a drain;
       message model, deadlock and liveness
   * - 9
     - An overwrite paused at beat 40 and then evicted drains 41 new and 87
       old beats with valid check bits.
     - high
     - Fill counts follow the stream: the probe sets a pending flag and the
       first beat of the new sector restarts the count.
     - overwrite run, paused overwrite with eviction; message
       model, fill count rule switched off
   * - 10
     - With every slot behind a credit counted as used, the first page is
       evicted at its first sector and nothing coalesces.
     - medium
     - At most one credit out per partition, and a slot behind a credit
       counts as free for the eviction rule.
     - workload run, full pages drain as four-sector pages; displacement run
       fills every slot; message model, eviction rule switched off
   * - 11
     - ``scan_en`` registered at the partition pin is a scan flop, so the
       partitions' SE pins switch with the shifted data.
     - medium
     - ``clk`` and ``scan_en`` are exempt from the registered-input rule, and
       ``scan_en`` is a buffered net.
     - scan shift simulation through every chain of the placed partition
       (``make scan-sim``); the top's eight chains through all partitions
       (``make scan-sim-top``) pass only on a copy of the top database with
       the stitch's port-named ``scan_out`` nets renamed, so that run is open
   * - 12
     - Wire and flop delays were optimistic: 0.49 to 0.59 ps/um with RVT
       repeaters rather than 0.35, and 126 ps of flop overhead rather than 50.
     - medium
     - A 0.92 ns stage, 0.2 ns for the partition side of each pin, the buses
       registered every three partitions, drain latency 9 of 12 cycles, and
       SLVT repeaters counted against the 28% limit.
     - placed timing at SS (partition -0.003 ns; top open at -3.464 ns);
       SLVT count (0% at synthesis); flat timing (planned)
   * - 13
     - From the north centre ``rst_n`` has 0.356 ns for about 810 um of wire
       to the far partitions.
     - medium
     - ``rst_n`` is registered at its port and carried through the spine
       stages, and the minimum reset length covers the added cycles.
     - reset run at the minimum length; placed timing at SS of the top
       (open)
   * - 14
     - The partition's IR run feeds its M5 straps along their whole length,
       so the 5 to 7 mV dropped between the top's feed points is in neither
       run.
     - medium
     - The partition run is fed only where the top's M8 stripes land, and a
       script adds both levels' drops for each placement.
     - partition and top IR runs; IR sum script (planned)
   * - 15
     - End zones and partitions did not fit the strip, and the partition's
       cells were near 4,300 um2 rather than 3,000.
     - medium
     - Partition about 212 x 260 um, 8 um plain channels, strip about
       1,925 x 275 um with about 85 um per end zone. More than 8 rows needs a
       new column arrangement.
     - partition floorplan (234.6 x 260.6 um, 54.3% placed); top floorplan
       with 8 um channels; utilization and channel scripts at RTL freeze (planned)
      
   * - 16
     - A row conflict at the end of a page delays its last beats, and the
       next partition's page, credited at the fixed latency, mixes with them
       on the merged bus.
     - high
     - Fixed in the specification (Drain queue and egress, Drain arbiter):
       a 16-beat read-ahead buffer, the ``egr_page_buffered`` tail report,
       and a switch of partitions only after the tail report of every page
       credited to the last one.
     - message model, tail rule switched off; backpressure run, row
       conflicts at a page end
   * - 17
     - A sector sent just after a flush reaches the directory before the
       walk has queued its page and joins the page from before the flush.
     - high
     - Fixed in the specification (Ingress router, Flush walk): the flush
       travels on the descriptor path in stream order, the router holds
       descriptors for 128 cycles, and every partition ends its walk within
       100.
     - message model, router hold switched off; directory model, walk bound;
       flush run
   * - 18
     - The arbiter cannot tell how many beat credits a partial page needs.
     - high
     - Fixed in the specification (Drain queue and egress, Drain arbiter):
       ``egr_page_sectors`` comes with ``egr_page_ready``, and the arbiter
       sends 128 credits per sector.
     - message model, page length check on the merged bus; workload run with
       one-sector pages; flush run
   * - 19
     - Consecutive pages from one partition leave a gap while the next page
       is prefetched, below 27 GB/s.
     - high
     - Fixed in the specification (Drain queue and egress): the read-ahead
       buffer runs across page boundaries, so ``egr_page_ready`` for the next
       page comes while the current page streams.
     - workload run, back-to-back drains from one partition;
       message model, order across page boundaries
