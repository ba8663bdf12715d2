Beckum-WCB interface
====================

This is what the block shows at its ports and registers. A testbench can be
written from it alone. Cycles are rising edges of ``clk``, and a transfer takes
place on an edge at which valid and ready are both high.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - 850 MHz clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 16 cycles
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - ingress beat accepted
   * - ``in_last``
     - in
     - 1
     - last beat of a packet
   * - ``in_data``
     - in
     - 256
     - beat data
   * - ``in_desc``
     - in
     - 64
     - packet descriptor, read on the packet's first beat
   * - ``drain_valid``
     - in
     - 1
     - drain request, one page per transfer
   * - ``drain_ready``
     - out
     - 1
     - drain request accepted
   * - ``out_valid``
     - out
     - 1
     - egress beat valid
   * - ``out_ready``
     - in
     - 1
     - egress beat accepted
   * - ``out_first``
     - out
     - 1
     - first beat of a page
   * - ``out_last``
     - out
     - 1
     - last beat of a page
   * - ``out_err``
     - out
     - 1
     - uncorrectable error in this beat
   * - ``out_data``
     - out
     - 256
     - beat data, single errors corrected
   * - ``out_desc``
     - out
     - 64
     - sector descriptor, held on every beat of the sector

Both streams follow the usual valid/ready rules: once ``out_valid`` is high,
it and every ``out_`` output hold until the transfer. The host may drop
``in_valid`` between beats of a packet.

Ingress descriptor
------------------

.. list-table::
   :header-rows: 1

   * - ``in_desc`` bits
     - field
   * - 27:0
     - logical page ``lp``
   * - 29:28
     - sector within the page
   * - 45:30
     - host tag
   * - 61:46
     - ignored
   * - 63:62
     - kind: 0 sector write, 1 configuration write, 2 and 3 reserved

A sector write carries 128 beats. A configuration write is one beat, whose
data is ignored. Its register address is ``in_desc[7:0]`` and its write data
``in_desc[39:8]``.

Configuration registers
-----------------------

The registers are write-only. Each write acts in stream order: after every
beat before it and before every beat after it. Descriptor bits 45:40 of a
configuration write, ``INJECT``'s data bits 31:10 and ``FLUSH``'s data are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - effect of a write
   * - 0x00
     - ``FLUSH``
     - Every partial page in every partition joins its partition's drain
       queue. Sectors sent after the flush start new pages.
   * - 0x01
     - ``INJECT``
     - ``data[1:0]`` 1 flips bit ``b = data[9:2]`` of the next sector beat
       written, after its check bits are computed. 2 flips bits ``b`` and
       ``b ^ 1``. 0 and 3 cancel a pending injection. A later write replaces
       a pending one.
   * - others
     - none
     - The packet is consumed and has no effect.

An injection applies to the first beat of the next sector packet, in
whatever partition it lands.
The flipped beat is stored as flipped. When it is drained, a single flip is
corrected and a double flip shows as ``out_err`` with the data as stored.

Egress descriptor
-----------------

``out_desc`` describes the sector that the beat belongs to and holds its
value for all 128 beats of the sector, except bit 48.

.. list-table::
   :header-rows: 1

   * - ``out_desc`` bits
     - field
   * - 27:0
     - logical page ``lp``
   * - 29:28
     - sector within the page
   * - 45:30
     - host tag of the last write of this sector
   * - 46
     - partial page: the page drains with fewer than four sectors
   * - 47
     - bad packet: the packet of the last write of this sector was short or
       long
   * - 48
     - double error seen so far in this sector (sticky; the value on the
       sector's last beat covers the whole sector)
   * - 51:49
     - partition that held the page
   * - 63:52
     - zero

A page drains as its present sectors in ascending sector order, 128 beats
each. ``out_first`` marks the first beat of the page and ``out_last`` its last
beat. A complete page is 512 beats. A partial page is 128 beats for each
present sector.

Drain requests
--------------

Each ``drain_valid``/``drain_ready`` transfer asks for one page. The block
counts up to 15 requests and holds ``drain_ready`` low at 15. A request is
served by the next page that becomes ready in any partition, round-robin
among partitions with ready pages. A request with no ready page waits.

Without contention, the first beat of a page is on ``out_valid`` 9 cycles
after the edge of the drain transfer (at most 12).

Normal operation
----------------

* A sector write lands in the partition of its page. The first write of a
  page creates it. A write of a sector that the page already holds replaces
  that sector and its host tag (overwrite in place).
* When a page holds all four sectors it is queued for drain. A later write of
  the same page starts a new page, which drains after the queued one.
* Pages of one partition drain in the order in which they were queued. The
  order between partitions is free (round-robin among partitions with ready
  pages).
* Every drained beat carries the data of the last write to that sector before
  the page was queued.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes of one sector of one page, page not queued between them
     - the second replaces the first, data and host tag
   * - a write of a page that is queued for drain or draining
     - starts a new page; the queued page drains unchanged, before the new one
   * - an overwrite paused in mid-sector (``in_valid`` low)
     - the sector is not drained until all 128 beats have arrived; the page
       then drains with the new data only
   * - a flush while sectors are in flight
     - every sector accepted before the flush belongs to a page that the flush
       queues; every sector after it belongs to a new page
   * - a flush with no partial page
     - no effect
   * - ingress and drain on one slot row
     - the started sector keeps the row; the drain waits for it and for the
       one sector already credited, at most two sectors (256 cycles), and the
       partition gives no new credit until the waiting read has finished that
       sector or filled the read-ahead buffer, so a back end slower than the
       read can meet a further wait in the same sector; the pages stay whole
       and in order
   * - an overwrite in a partition with no free slot
     - waits for the eviction of the oldest partial page; if that is the page
       being overwritten, the old sector drains with it and the overwrite
       starts a new page
   * - a partition with no free slot
     - after the input register's two beats, ``in_ready`` stays low at a
       sector for that partition until a drain frees a slot; if the partition
       has nothing queued or being read, its oldest partial page is queued
       first
   * - a displacement chain longer than 32 moves
     - the page left in hand is queued as a partial page
   * - a displacement chain longer than 8 moves
     - may hold ``in_ready`` low at the next sector for that partition
   * - ``in_last`` before the 128th beat
     - the sector is padded with zero beats to 128 and marked bad; the input
       register can take the next packet's first two beats meanwhile
   * - no ``in_last`` on the 128th beat
     - beats after the 128th are consumed and dropped up to ``in_last``; the
       sector is marked bad
   * - configuration packet longer than one beat
     - consumed and dropped up to ``in_last``; no effect
   * - reserved kind (2 or 3)
     - consumed and dropped up to ``in_last``; no effect
   * - ``out_ready`` low
     - ``out_`` outputs hold; the drain stops without loss
   * - drain requests with nothing to drain
     - wait until a page is ready
   * - reset in mid-traffic
     - see Reset

Reset
-----

``rst_n`` low for at least 16 cycles resets the whole block. In-flight
packets, queued pages and buffered data are lost, and outstanding drain
requests are cleared.

* ``rst_n`` is registered at its port and reaches the units through the spine
  stages, so the reset acts from the fourth edge at which ``rst_n`` is sampled
  low. ``in_ready``, ``drain_ready`` and ``out_valid`` are low at that fourth
  edge and at every later edge until the end of reset, and no port accepts a
  transfer.
* In the first cycle after ``rst_n`` rises they are still low. ``drain_ready``
  rises once the reset has left every partition, and it is first sampled
  high at the fifth edge after the first edge that samples ``rst_n`` high.
* ``in_ready`` reflects the router's two-entry input register, so the first
  one or two beats of a packet can be taken before its partition has given a
  credit. Further beats wait until the partition has cleared its directory
  and given its first credit, about 40 cycles after reset.
* A transfer offered in the first cycle after reset waits for ready and is
  then taken normally.

Scan
----

``scan_en`` high is a test mode. Traffic is undefined while it is high, and a
reset must follow it.
