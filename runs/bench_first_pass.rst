Testbench, first pass on the full RTL
=====================================

The first full pass of the twelve bench runs against the RTL found four
faults. Every drained beat matched the reference model; the faults were in
timing and handshake rules.

* A one-cycle gap between consecutive pages of partition 3 alone
  (``workload``: "1536 beats took 1538 cycles"). Partition 3's credits are
  delayed two cycles to equalize the latency to the east, and its page-ready
  report passes the mid-strip register, so the next page's report reached
  the arbiter one cycle late. Partition 0 passed. The page assembler now
  announces a page that is loaded behind a streaming page at its first beat
  rather than its fourth.
* A drain waited 256 cycles on a row under eight back-to-back overwrites
  (``backpressure``: "a drain in partition 0 waited 256 cycles on a row").
  The credit for the next overwrite was already out when the read began to
  wait. The partition now keeps credits back until the waiting read has
  finished its sector, and the interface allows two sectors (256 cycles),
  the sector being written and the one already credited.
* ``in_ready`` high while a short sector is padded, and two beats taken before
  a partition's credit. The router's two-entry input register takes them, and
  the interface now says so.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - three pages of partition 3, cycles for 1,536 beats
     - 1,538
     - 1,536
   * - longest drain wait on a row (cycles)
     - 256, repeated three times in one page
     - 146 (full page), 247 (one-sector page)

After the changes signoff's bench check passes all twelve runs at both levels
in about 30 s, with ``ingress_gbyte_s`` 27.127, ``drain_gbyte_s`` 27.200 and
``drain_latency_cycles`` 9.
