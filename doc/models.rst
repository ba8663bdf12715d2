Protocol models
===============

The write, flush and drain protocol of Beckum-WCB is model-checked in two
small Murphi models, checked with Rumur (Debian package ``rumur``, version
2025.02.02):

* ``model/wcb_messages.m`` is the message level. The router, the partitions
  and the drain arbiter exchange descriptors, beats, credits, ready pulses and
  tail reports, and a message that a state does not expect is an error.
* ``model/wcb_directory_pipeline.m`` is the partition directory cycle by
  cycle: both tables, the probe, update, displacement, flush walk and eviction
  probe, with the bypass of writes still in flight.

``make model`` runs both outside CI. It installs nothing and fails when
``rumur`` is missing. Each verifier is compiled with ``cc -O2 -mcx16`` and
runs on two threads with a limit of 300 s, and a run that finds an error,
prints no result or runs past the limit fails. Idle fields are undefined so
that states differing only in them are not counted twice. Logs go to
``build/model``.

Both models also carry the rules that the specification adopted as switches.
After the two shipped runs, ``make model`` turns each switch off in turn and
requires the check named for it to fail, so every main check is seen to fail
once on a bad design.

Message model
-------------

We model two partitions behind one router and one drain arbiter:

* The router takes one packet at a time. A sector's descriptor goes out when
  the partition's credit is up, its first beat follows once the probe has
  resolved, and its last beat may still be on its way when the next
  descriptor goes out. A flush goes to every partition on the descriptor path
  and the router then holds until every walk has ended.
* Each partition has a directory entry per page, slots with a fill count and
  a pending-write flag, a write queue of probed sectors, a drain queue, a read
  engine with a read-ahead buffer, and a count of credits kept for beats that
  are not yet buffered. A partition gives a credit as soon as it has a free
  slot and no read waits on a row.
* The arbiter counts drain requests, keeps the ready pages of each partition
  with their lengths, matches tail reports to granted pages and sends beat
  credits against the egress FIFO.

Every credit is recorded in issue order, and a beat reaching the merged bus
must answer the oldest outstanding credit, with the first and last flags that
the arbiter expects. That is the check that pages never interleave and that
the arbiter knows each page's length.

.. list-table:: Size of the message model
   :header-rows: 1

   * - item
     - value
   * - partitions
     - 2
   * - slots (one row)
     - 2 in partition 0, 1 in partition 1
   * - pages
     - 3 (pages 0 and 2 in partition 0, page 1 in partition 1)
   * - sectors per page
     - 2
   * - beats per sector
     - 2 (first and last)
   * - drain request limit
     - 1
   * - egress FIFO entries
     - 2
   * - read-ahead buffer
     - 2 beats

Checks:

* Ownership. A slot is free, reserved by the one outstanding credit, owned by
  one directory entry or owned by one queued page, never two of these
  (invariant). Assertions catch a slot freed that is not queued, a probe into
  a slot that its page does not own, and a beat into a queued slot that is not
  from a sector probed before the page was queued.
* Data. Each slot beat records whether it came from the last probe of the
  slot. A drained beat must have, so every drained sector carries the last
  data written before its page was queued. A read must find the slot full
  with no write still to come.
* Order. A partition drains its queue in order, and the merged bus follows
  the credit order, as above.
* Deadlock. The verifier fails on a state with no enabled rule, and the
  liveness property requires that from every reachable state the block can
  reach a state with nothing queued, in flight or in the directory. Drain
  requests are always available, and a path may include a flush.

What the model leaves out:

* The directory is a table per page. A miss may queue any partial page of the
  partition (the new one included), which stands for a displacement chain
  that ends in an eviction. The cycle behaviour is in the directory model.
* A partition has one slot row, so every started sector blocks every drain
  read of that partition. The allocator's row preference is not modelled, and
  eviction picks any partial page rather than the oldest.
* Beats are cut to a sector's first and last beat, the read-ahead buffer to
  two beats, and the four prefetched beats before ``egr_page_ready`` to one.
* There is no time. The descriptor lead is an order only: a descriptor can be
  probed before the last beat of the previous sector, never before its first
  beat. The router hold is modelled as a wait for every walk to end.
* Partition reactions within a cycle (credit, serving a kept credit, tail and
  ready reports) happen in the same step as their cause.
* ``out_ready`` back-pressure, malformed packets, ECC, error injection,
  reset and the registers other than ``FLUSH`` are left out.
* Data is a freshness flag per beat instead of a value.

Directory pipeline model
------------------------

Each rule firing is one clock cycle. The macros behave like the project's
macro models: a read issued in one cycle returns its data after the next edge,
a write acts at the edge, and a read of the address written on the same edge
returns the old word. In each cycle:

1. The operation in the read stage resolves on the macro output, corrected by
   the writes issued in the previous cycle (the bypass).
2. It decides this cycle's writes and, for a displacement move, the next read
   address.
3. At most one new operation takes the read ports, in this order of priority:
   the next displacement move, the flush walk (one index of both tables per
   cycle), a descriptor probe, an eviction probe.
4. The edge applies the writes and captures the read data.

A probe, a move, a walk read and an eviction probe are all operations, so they
can follow each other in consecutive cycles. A flush that arrives during a
chain waits for it. The credit goes back in the cycle in which a probe
resolves without starting a chain, or in which the chain ends, and the next
descriptor may then arrive in the following cycle. A flush and a descriptor
share the descriptor path, one per cycle, and neither arrives within the
router's hold after a flush. The eviction probe can name any page that was in
the directory at the start of the cycle.

.. list-table:: Size of the directory model
   :header-rows: 1

   * - item
     - value
   * - tables
     - 2 x 2 entries
   * - tags
     - 5
   * - sectors per page
     - 3
   * - displacement limit
     - 3 moves
   * - walk bound and router hold
     - 6 cycles (limit + entries + 1)

The hashes are small explicit functions, not the specification's XOR folds:
tags 0 to 2 share both places, tag 3 shares table 1 with them and table 0 with
tag 4. With them, chains of three moves both end in an empty place and reach
the limit, which two entries per table and four tags could not give.

Checks:

* Every page that was written and not queued is in the tables or in hand
  exactly once, with its sectors and at its hash, and a page is queued once
  (invariants and assertions).
* Every resolved read, after the bypass, equals the table contents written by
  all earlier cycles.
* A probe hits exactly when its page is in the directory.
* No credit is out while a chain runs, no descriptor arrives during a chain
  or walk, and a walk leaves no page behind and ends within its bound.
* An eviction probe may miss only when its page was queued in the cycle
  before it.

What the model leaves out: slots, data and the drain queue (queueing is an
event on the reference state), the partition's input and output registers,
the reset clear, and the allocator's choice of when to evict. Termination of
a chain is held by the move counter and of a walk by its bound. The
directory model has no liveness property.

Results
-------

.. list-table:: Shipped runs (two threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 1,152,288
     - 4,965,200
     - 55 s
     - no error, all covers hit, liveness proved
   * - directory model
     - 1,866,982
     - 18,208,540
     - 108 s
     - no error, all covers hit

The whole ``make model`` run, with the eight switched-off runs below, took
3 min 43 s. Both models were cut to fit the limit:

* The message model with two slots in both partitions had not finished after
  280 s and 11.6 million states, so partition 1 has one slot. Partition 1
  then reaches its eviction with a single page.
* The directory model with four sectors per page had not finished after
  290 s, so it runs with three. Three is the smallest size at which a hit on
  an absent sector updates the entry without completing the page.

.. list-table:: Rules switched off
   :header-rows: 1

   * - model
     - rule switched off
     - first error
     - states
   * - message
     - router holds after a flush
     - flush reached a partition during its walk
     - 27
   * - message
     - fill count follows the stream
     - beat into a slot that already counts full
     - 1,833
   * - message
     - arbiter waits for the tail report
     - pages of two partitions meet on the merged bus
     - 65,680
   * - message
     - overwrite in place
     - every slot has exactly one owner
     - 464
   * - message
     - eviction when full
     - deadlock
     - 985
   * - directory
     - bypass of writes in flight
     - probe does not see the latest write
     - 66
   * - directory
     - credit withheld during a chain
     - no credit while a chain runs
     - 6,070
   * - directory
     - invalidation on the last sector
     - every page is in the directory or in hand exactly once, or queued
     - 5,982

With the specification's rules neither model found an error, so the models
found no fault in the specification. They did leave the following rules
undecided, and we settled them as the models run them:

1. The router's hold after a flush covers every packet on the descriptor
   path, flushes included. Without it a second flush reaches a partition in
   the middle of its walk, which the specification does not define.
2. The pending-write rule of the fill count relies on ``D`` being shorter
   than a sector. A descriptor never reaches a partition before the first beat
   of the previous sector to that partition, so at most one earlier sector
   can still be writing into a slot that a probe takes.
3. A credit kept for a missing beat is served in the cycle after the beat
   arrives. ``egr_page_buffered`` for a page is pulsed when its last beat is in
   the read-ahead buffer, whether or not credits are kept.
4. An overwrite needs a credit like any sector write. In a partition with
   no free slot an overwrite therefore waits for the eviction of the oldest
   partial page, which can be the page being overwritten. The old sector
   then drains in the evicted page and the overwrite starts a new page.
5. The eviction probe takes the directory's read ports only in a cycle that
   no move, walk read or descriptor probe uses. Its choice of page may be one
   cycle old, and a miss is then no error, because the page was queued in the
   cycle before.
6. The one-deep bypass (writes issued in the previous cycle) applies to every
   directory read: probe, move, walk read and eviction probe. No read needs an
   older write, because that write is in the macro by then.
7. The credit goes back in the cycle in which the probe resolves, unless the
   probe starts a chain, in which case it goes back in the cycle in which the
   chain ends. A descriptor can follow one cycle later.
8. The walk reads one index of both tables per cycle. From the flush's
   arrival it takes at most the rest of a chain, one cycle per index and one
   read cycle, and the model reaches that bound. At full size that is
   32 + 32 + 1 = 65 cycles plus the partition's input and address registers,
   inside ``FLUSH_WALK_CYCLES`` = 100.
9. A displacement move writes the entry in hand into the other table and
   takes what it finds there. Placing the new entry into table 0 is not a
   move, and the entry in hand is evicted after the limit's last move.

Testbench cases
---------------

Each counterexample is a directed case for the top-level testbench. Pages are
named P and Q, sectors s0 to s3, and "back to back" means the next packet's
first beat follows the last beat of the one before with ``in_valid`` held
high.

1. Two flushes back to back. Send a sector to page P, then ``FLUSH``, then
   ``FLUSH`` again, then s1 of P. Expect ``in_ready`` low while the router
   holds, P drained as a partial page with s0 only, and s1 in a new page.
2. Flush followed at once by a sector of the flushed page. Write s0 of P, then
   ``FLUSH``, then s0 of P back to back with other data. Expect the first P to
   drain partial with the first data and the second write to start a new
   page.
3. Overwrite behind its own sector. Write s0 of P with data A and, back to
   back, s0 of P with the complement of A, pausing ``in_valid`` for 50
   cycles before its last beat. Complete P with s1 to s3 and drain it. Expect
   the complement in all 128 beats of s0, and no ``out_valid`` of P before
   the paused last beat was sent.
4. Page end during a row wait. Queue a one-sector page in partition A (flush
   after one sector) and a page in partition B. Issue two drain requests and,
   while A's page drains, start a sector into a slot of the row that A's page
   reads. Expect A's page whole, then B's page, with no beat of B between
   ``out_first`` and ``out_last`` of A.
5. Repeated overwrites with no drain. Overwrite s0 of P 40 times, more than
   the partition's 16 slots, with no drain request. Expect ``in_ready`` never
   held low by a missing slot, and P to drain with the last data once
   completed.
6. Overwrite in a full partition. Fill one partition with 16 one-sector pages,
   then overwrite s0 of the oldest one and issue drain requests. Expect the
   oldest page to drain partial with its old data and the overwrite to drain
   later in a new page.
7. Flush right behind a new page. Send s0 of a page new to its partition,
   then ``FLUSH`` back to back. Expect that page drained as a partial page.
8. Displacement with a descriptor waiting. Send three pages whose tags
   collide in both hashes to one partition, back to back, then a fourth
   sector to that partition. Expect every page to drain with its own data.
9. Completion then rewrite. Write s0 to s3 of P, then s0 of P again, then
   ``FLUSH``. Expect the complete P first, then a one-sector P.
10. Eviction probe racing a completion. Fill a partition with partial pages
    and no queued page, and complete the oldest one with the sector that
    takes its last free slot. Expect that page to drain once, complete, and
    the next oldest page to be evicted only when a slot is needed again.
