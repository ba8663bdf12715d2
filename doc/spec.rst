Beckum-WCB specification
========================

Beckum-WCB is the write-coalescing buffer of the PCIe 6.0 SSD controller. It
collects 4 KiB host sectors into 16 KiB flash pages and hands finished pages
to the flash back end. It is built in ASAP7 at 850 MHz as a top level
(``beckum_wcb``) with its own logic and eight placements of one hardened
partition (``wcb_partition``). The block sits in a 7:1 strip between the CPU
cluster to the north and the DRAM PHY row to the south. Host DMA enters on the
west edge and the flash back end is on the east edge.

What is seen at the ports and registers, and every outcome where requests
meet, is in the interface specification (``doc/interface.rst``). This document
gives the structure, the pipelines and the sizes that follow from it.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clock ``clk``
     - 850 MHz (1.176 ns), one domain
   * - beat
     - 256 bits, 32 bytes
   * - sector
     - 128 beats, 4 KiB
   * - page
     - 4 sectors, 16 KiB
   * - logical page number
     - 28 bits
   * - partitions
     - 8, all placed R0
   * - slot rows per partition (``ROWS``)
     - 8 (range 6 to 10)
   * - slots per partition
     - 2 x ``ROWS`` = 16, one sector each
   * - pages held per partition
     - at most 16
   * - directory
     - 2 tables x 32 entries of 46 bits
   * - macros per partition
     - 3 x ``ROWS`` + 2 = 26
   * - macros in the block
     - 208

One beat per cycle is 32 B x 850 MHz = 27.2 GB/s. The goal of 27.0 GB/s each
way leaves 0.7% for bubbles, which is less than one idle cycle per 128-beat
sector. Every stream pipeline is therefore built to run without a bubble at
sector and page boundaries.

Page to partition mapping
-------------------------

A page ``lp`` goes to partition ``p = lp[2:0] ^ fold(lp[27:3])``, and the
partition stores only the tag ``lp[27:3]``. ``fold`` XORs the tag's 3-bit
groups::

   fold(t) = t[2:0] ^ t[5:3] ^ t[8:6] ^ t[11:9] ^ t[14:12]
           ^ t[17:15] ^ t[20:18] ^ t[23:21] ^ {2'b00, t[24]}

The drain arbiter restores ``lp[2:0] = p ^ fold(tag)`` with the same
``wcb_page_fold`` module as the router.

Directory
---------

Each partition has two tables of 32 entries, one per ``fakeregfile_32x46``.
Table 0 is indexed by ``h0(tag)`` and table 1 by ``h1(tag)``. With
``g_k = tag[5k+4:5k]`` for k = 0 to 4 and ``rotl`` a left rotation of a 5-bit
value::

   h0(tag) = g0 ^ g1 ^ g2 ^ g3 ^ g4
   h1(tag) = g0 ^ rotl(g1,1) ^ rotl(g2,2) ^ rotl(g3,3) ^ rotl(g4,4)

Both hashes are linear, so the testbench can build tags that collide in both
tables.

.. list-table:: Directory entry
   :header-rows: 1

   * - bits
     - field
   * - 45
     - valid
   * - 44:20
     - tag
   * - 19:15
     - slot pointer of sector 3
   * - 14:10
     - slot pointer of sector 2
   * - 9:5
     - slot pointer of sector 1
   * - 4:0
     - slot pointer of sector 0

A slot pointer of 31 means the sector is absent. Every page in the directory
is partial, because a page is removed from it when its fourth sector arrives.
At most 16 of the 64 entries are valid (25%).

Probe
~~~~~

A descriptor reads both tables in one cycle and resolves hit, table and slot
pointers in the cycle in which the macros' read data arrives. The next probe
or displacement move reads the tables one cycle later and must see the write
of the previous one, so writes still in flight are bypassed onto the read
data. The outcomes are:

* hit, sector present: the sector is overwritten in place, the slot reserved
  for the credit is kept for the next credit, and the slot's host tag is
  replaced.
* hit, sector absent, fewer than three other sectors present: the reserved
  slot is taken and its pointer written into the entry.
* hit, sector absent, the other three present: the page is complete. The
  entry is invalidated and the page joins the drain queue.
* miss: a new entry with this one sector goes into an empty candidate (table 0
  first). If both candidates are valid, cuckoo displacement starts.

Displacement
~~~~~~~~~~~~

The new entry goes into its table 0 place and the entry found there is
taken in hand. Each move writes the entry in hand into its place in the other
table and takes the entry found there, one move per cycle. The chain ends
when a move finds an empty place. After 32 moves the entry in hand is removed
from the directory and its page joins the drain queue as a partial page.

The partition gives its next credit only when the chain has ended. The router
needs that credit at the next sector for the partition, at least 128 cycles
after the current one, so chains of up to 8 moves never show at ``in_ready``.
Longer chains can hold ``in_ready`` low at that sector.

The loop from the macro's read data through the tag compare, the hash of the
displaced tag and the read-address mux to the macro's address pins must close
in one cycle. It is the first path to read after each synthesis.

Flush walk
~~~~~~~~~~

A flush reaches every partition on the descriptor path, in stream order. The
partition finishes any displacement chain and any eviction that an earlier
sector has already made due, then reads every entry of both tables. The walk
reads both tables at each index, from index 0 up, and queues table 0's page
before table 1's. Each valid entry is invalidated and its page joins the drain
queue as a partial page. The order of pages within one flush is fixed here, but
the interface leaves it free. The walk ends within ``FLUSH_WALK_CYCLES`` = 100 cycles of the
flush reaching the partition pins, chain included (32 moves, 64 entries and
the pipeline). The router sends no descriptor for ``FLUSH_HOLD_CYCLES`` = 128
cycles after it sends a flush, so no later sector can reach a directory before
its walk has ended.

Reset clear
~~~~~~~~~~~

The directory macros have no reset. After reset every partition writes zeros
into all 32 entries of both tables (32 cycles) and only then gives its first
credit.

Slots and the allocator
-----------------------

A slot row is one 256-word address space: slot ``2r`` uses addresses 0 to 127
and slot ``2r+1`` addresses 128 to 255 of row ``r``. Each row holds two
``wcb_sram_256x128`` macros (beat bits 127:0 and 255:128) and one
``wcb_sram_256x32`` macro (the 32 check bits), written and read at the same
address.

Each slot has a state (free, reserved, written, queued), a fill count, a
pending-write flag, the host tag of its sector, the bad flag and the page's
tag and sector number. The allocator gives at most one credit at a time. A
credit reserves one free slot, chosen lowest first among free slots whose
row holds no queued sector, else lowest first among all free slots. A slot
reserved by an outstanding credit counts as free for the eviction rule.

Fill counts follow stream order, not probe order. The probe that writes a
slot sets its pending-write flag. The first beat of that sector clears the
flag and sets the count to 1, and each later beat adds one. A slot is full
when its count is 128 and its pending-write flag is clear. Beats of an
earlier sector into the same slot, which can still arrive after the probe
because descriptors run ahead of data, therefore never make the slot look
full.

When the partition has no free slot and its drain queue is empty, it queues
its oldest partial page, the one whose first sector was probed earliest. The
page is found by its tag, which the allocator keeps for each slot, with a
probe that invalidates the entry. A page stays in the drain queue until its
last beat has been read.

Drain queue and egress
----------------------

The drain queue holds page records (tag, four slot pointers) in the order in
which pages were queued. Its depth is the larger of 16 and 2 x ``ROWS``, since
every slot can hold a one-sector page. The head page is drainable once every
present sector's slot is full. The read engine reads the present sectors in
ascending order, 128 beats each, into a 16-beat read-ahead buffer, and goes
on into the next page without a break.

The read path is three stages after the address register: the macro with its
row-local output register, the row mux, and the syndrome with the correction.
The row mux is split by channel. A row's output register holds the captured
beat for one cycle and is cleared at the next edge, for which the row clock
gate stays open. The second row of a channel ORs its beat into the first
row's bus. The north band ORs the two western channel buses and the two
eastern ones apart, as kept nets, and then the two halves, so that one bus
per half runs to the middle of the band. At most one row is enabled in a
cycle, so each bus is zero except the read row's. Synthesis keeps each row a module, so these
gates stay in their row (the floorplan below gives the reason).
Single errors are corrected. On a double error the beat is passed as read and
marked with ``egr_err``.

The read engine never reads a row while an ingress sector is being written
into it. A started sector always keeps its row. While a read waits on a row
the partition gives no new credit, so the wait is at most one sector.

The partition reports each page to the arbiter twice:

* ``egr_page_ready`` with ``egr_page_sectors`` (sectors less one) once the
  page has four beats in the read-ahead buffer, or its first beat when its
  reads follow the previous page's without a break;
* ``egr_page_buffered`` once the page's last beat is in the buffer.

Each ``egr_credit`` releases one beat. A credit that finds a beat in the
buffer sends it in the next cycle. A credit that finds the buffer empty (a
read that waited on a row) is kept and served in order as beats arrive. A
partition drives zeros on every ``egr_`` output in a cycle without a beat,
so the merge slices can OR the eight outputs into one bus.

A slot is freed when its last beat has been read from the macros.

Drain arbiter
-------------

The arbiter counts accepted drain requests (up to 15) and, per partition,
the ready pages with their lengths and the buffered page tails. It picks a
partition round-robin among those with a ready page while a request is
outstanding, and then sends that partition one beat credit per cycle, 128 for
each sector of the page, each against a reserved entry of the egress FIFO.

The credit-to-east latency is the same for every partition: the credit lines
of the nearer partitions are delayed to match partition 0's. The next page's
credits can then follow the last credit of the current page in the next cycle.
Before the arbiter sends a credit to a different partition from the last one,
the last partition's ``egr_page_buffered`` must have arrived for every page it
was credited. Its remaining beats then leave at the fixed latency, and the two
pages never meet on the merged bus. With a 16-beat read-ahead buffer the tail
report arrives several cycles before the last credit is due, so switching
partitions costs no cycle unless a read waited on a row.

The round-robin pick is made a cycle ahead. Every cycle the arbiter registers
the partition that it would pick, from its registered queue counts and
pointer, and a page starts on that registered choice. This keeps the pick out
of the paths from the start decision to the credit, the queues and the place
count, which are about ten gate levels deep. A registered choice can be late
but never wrong, because a queue shrinks and the pointer moves only when a
page starts, and a started page holds the arbiter for at least 128 credits. A
page that becomes ready while a request waits is therefore credited one cycle
later than with a pick in the start cycle. The drain latency table below
assumes a page that is already ready. The tail check before a switch uses the
current tail counts.

Ingress router
--------------

The router takes the first beat of a packet with its descriptor, decodes it,
folds the page to a partition and waits for that partition's credit flag. It
then sends the descriptor down the spine and the data ``D`` = 4 cycles behind
it through a delay line, so that the probe has resolved the slot before the
first beat reaches the partition's write pipeline. Configuration effects
travel in stream order: an injection rides the delay line with the beat it
applies to, and a flush rides the descriptor path.

Configuration registers
-----------------------

The registers are write-only, written by configuration packets, and act in
stream order. The map is in the interface specification.

Protocol rules settled by the models
------------------------------------

The message model and the directory pipeline model (``doc/models.rst``) left
these rules to be decided, and the RTL follows them:

* The router's hold after a flush covers every packet on the descriptor path,
  flushes included, so a second flush never reaches a partition in the middle
  of its walk.
* The pending-write rule needs ``D`` shorter than a sector: a descriptor never
  reaches a partition before the first beat of the previous sector to that
  partition.
* A credit kept for a missing beat is served in the cycle after the beat
  arrives. ``egr_page_buffered`` is sent when the page's last beat is in the
  buffer.
* An overwrite needs a credit too. In a partition with no free slot it waits
  for the eviction of the oldest partial page, which can be the page being
  overwritten. The old sector then drains in the evicted page and the
  overwrite starts a new page.
* The eviction probe uses the directory read ports only in a cycle that no
  move, walk read or descriptor probe uses. A miss of that probe is not an
  error, because the page may have been queued in the cycle before.
* The one-deep bypass of writes issued in the previous cycle applies to every
  directory read: probe, move, walk read and eviction probe.
* The credit goes back in the cycle the probe resolves, or in the cycle the
  chain ends if the probe started one.
* The walk reads one index of both tables per cycle. It takes at most the
  rest of a chain, one cycle per index and one more, or 65 cycles at full size
  plus the partition's input and address registers.
* Placing the new entry into table 0 is not a move. A move writes the entry in
  hand into the other table, and the entry in hand is evicted after the 32nd
  move.

Clocking
--------

There is one clock, ``clk``, and no asynchronous domain. The modes are
``func`` (850 MHz, ``scan_en`` at 0) and ``shift`` (100 MHz, ``scan_en`` at 1).
Setup uncertainty is 35 ps and hold uncertainty 10 ps. Each slot row has one
``wcb_clock_gate`` (ICGx1_ASAP7_75t_R, SE on ``scan_en``), enabled while the
row is written or read.

In the partition's clock tree each memory clock pin (25 fF) has a BUFx4 of
its own, driven from the net above the nearest register leaf, so that the
memory is clocked at the registers' depth and adds no load to a leaf. No
leaf spans more than 30 um. Row registers stand in a line along their
macros' pins, and the tree builder's clusters ran up to 216 um down a
channel, so the flow cuts such a leaf into pieces with a copy of the leaf
buffer each. Both were found by sign-off's clock slew check (376 ps at TT
against 60 ps, partition-signoff-1).

Reset
-----

``rst_n`` is active low and synchronous. It is registered at its port and
carried to the partitions through the spine stages. Every register that
holds control state has a synchronous reset. Data and macro contents are not
reset.

The port register feeds two half copies (``rst_half``), and each half copy
feeds the two zone copies (``rst_zone``) of its half of the strip. The zone
copies are equal in logic, but each is a flop of its own with only its zone's
loads, because a single flop cannot reset the whole strip within a cycle.
Synthesis merges equal flops, so every copy is written as a procedure of its
own with a ``keep`` attribute.

The units reset at the edge after their zone copy falls, the fourth edge at
which ``rst_n`` is sampled low. The registers behind ``in_ready`` (router,
``rst_half[0]``), ``drain_ready`` and ``out_valid`` (arbiter, ``rst_half[1]``)
also read their half copy, a stage ahead of the zone copy, and are cleared
at the edge before, so that the three ports are low when the fourth edge
samples them. Each of the three ports is its register, through an inverter
only, so no reset copy launches a port path.

.. list-table::
   :header-rows: 1

   * - copy
     - place
     - resets
   * - ``rst_zone[0]``
     - between partitions 0 and 1
     - router, configuration registers, partitions 0 and 1
   * - ``rst_zone[1]``
     - between partitions 2 and 3
     - the spine stages between partitions 2 and 3, the mid-strip report
       registers of partitions 0 to 3, the mid-strip credit registers of
       partitions 0 to 2, the credit delay line of partition 3, partitions
       2 and 3
   * - ``rst_zone[2]``
     - spine stage between partitions 5 and 6
     - both spine stages there, the mid-strip ingress credit registers of
       partitions 4 to 7, the credit delay lines of partitions 4 and 5,
       partitions 4 and 5
   * - ``rst_zone[3]``
     - between partitions 6 and 7
     - arbiter, credit delay lines of partitions 6 and 7, east egress stage,
       partitions 6 and 7

The top floorplan sets each zone copy out in the spine band midway between
the ``rst_n`` pins of its two partitions (the copy of zone 2 stays with the
spine stage between partitions 5 and 6, which holds it), and each half copy
midway between its two zone copies.

The minimum reset length is 16 cycles. It covers the longest in-flight
transfer that a reset must clear: the drain loop from an arbiter credit to the
output register (8 cycles) plus the reset's own distribution to the last
partition register (the port register, two spine stages and the partition's
input register, 4 cycles), with 4 cycles of margin.

Timing budgets
--------------

At SS a stage is 1.176 ns less 35 ps of uncertainty, about 126 ps of RVT scan
flop clock-to-output and setup, and about 50 ps of clock OCV, which leaves
about 0.92 ns of logic and wire with the 5% derate. A repeated M6 wire costs
about 0.55 ps/um with RVT repeaters (an estimate from the platform's RC), so
the buses are registered about every three partitions. Every partition input
except ``clk`` and ``scan_en`` is registered next to its pin and every output
comes from a flop next to its pin. The partition keeps 0.2 ns of the cycle on
its side of each pin.

Drain latency from partition 0, the farthest:

.. list-table::
   :header-rows: 1

   * - cycle
     - register reached
   * - 1
     - drain handshake at the east pins
   * - 2
     - arbiter's first beat credit
   * - 3
     - mid-strip control stage
   * - 4
     - partition 0 credit input register
   * - 5
     - partition 0 egress output register (beat 0 from the read-ahead buffer)
   * - 6
     - spine stage between partitions 2 and 3
   * - 7
     - spine stage between partitions 5 and 6
   * - 8
     - east egress stage
   * - 9
     - output register, ``out_valid``

That is 9 of the 12 cycles allowed.

Floorplan
---------

Partition macros are 25,485 um2 (16 x 1,404.5 + 8 x 351.1 + 2 x 102.1). The
plan counted about 4,300 um2 of cells. The first synthesis gave 7,271 um2
(counted as scan flops), mostly because the 16-beat read-ahead buffer (4,176
flops) and the row-local output registers (2,304 flops) were not in that
estimate. The synthesis with the channel read bus gives 7,590 um2. At 54%
utilization, with a 60 um north band, the core would be 228.1 x 270.5 um with
23.5 um channels, and global routing overflowed there. The flow sizes the
core for 50% instead, which misses the 54% target: 242.7 x 274.9 um (die
244.9 x 277.0 um, partition-route-14). Eight macro columns, one per slot row
(two data macros and a check macro stacked, 214 um tall), stand in four
facing pairs, the west column MY and the east column R0, around a logic
channel. Each macro stands on a row boundary with its pins' centres on M4
and M5 tracks, which the detailed router needs to reach the fakerams' 24 nm
pins; that moves a column by less than 0.05 um sideways and leaves 3.36 um
between the check macro and the data macro above it. The columns are
flush with the core edges and back to back, so the spare width goes into the
channels, which are 27.2 um wide. A channel holds its two rows' clock gates,
input and output registers and their stage of the read bus. No wire crosses
a macro column below the band, because the macros block M1 to M4 and M5 runs
north to south, so logic that serves more than one channel must stand in the
band. The band along the north edge holds the pins, the allocator, the page
assembler and the ECC, and both directory macros one above the other at its
west end. It was 50 um tall with the directory macros in its middle, and
global routing overflowed there (``runs/partition_channels.rst``). Partition
pins are on M5 on the north edge in
one order, with ``clk`` at its centre.

At the top the eight partitions sit in a row under the spine band along
the north edge of the strip, with plain 8.3 um channels between them. With the
wider partition the partitions and channels take 8 x 244.9 + 7 x 8.3 = 2,017 um
of the strip's length, against the plan's 1,752 um. The strip keeps the 7:1
outline, 2,187 x 313 um, so the band is 35 um tall rather than the plan's 15 um. The top floorplan is in
``doc/floorplan_top.rst``.

Placement and routing closure
-----------------------------

The partition's flow adds these steps to the stock stages, each for a
failure that a run showed (records in ``runs/``):

* Output registers under their pins. An output keeps 200 ps of the cycle on
  the partition's side, so each register that drives an output port, and the
  one inverter or buffer between it and the pin, is set under the pin after
  global placement (319 registers). The placer had put the egress data
  registers up to 124 um from their pins, between them and the read-bus
  logic.
* Padding of crowded spots. Before each legalization, cells in a 5 um bin
  filled over 55% of its free area get up to six sites of padding a side.
  The band above the first channel's mouth stood at 95% (write-bus
  registers with their long-wire and hold buffers) and held 994 of the
  router's 1,148 markers in partition-route-16. A bin is crowded too when
  its signal pins exceed 12 a square micron of free area: the spot's bins
  held 14 to 21 at 60% of their area, where most bins hold 8 to 10, and
  padding by pins halved the router's markers there (partition-route-19,
  ``runs/partition_crowding.rst``).
* A buffer at every input pin. Sign-off wants a buffer or pad behind every
  digital port; the tree stage puts a BUFx2 at each input pin, ahead of the
  hold delay cells.
* Clock sinks stay put once the tree is built. The stages that lift stray
  cells into the band leave registers and clock gates where the tree found
  them; one register moved 45 um from its leaf buffer had 81 ps of clock
  slew.
* Repair on the global route. The stage repairs design rules, setup with a
  40 ps margin and hold on the global route's estimate, legalizes, and
  routes again. That estimate read 57 ps better than the extracted layout
  on partition-route-16.
* Extraction after the save. The route stage saves its database and only
  then extracts it with the kit's rules (OpenRCX), since the extraction
  encodes every wire again and drops the router's minimum-area and corner
  patches. Route-19 lost all 95,633 of them, and its sign-off found about
  20,000 V1 enclosure and 21,000 M2 minimum-area errors where they had stood
  (``runs/route_patches.rst``). The final stage stops when its DEF holds no
  patch.
* Post-route ECO with new cells. On the route stage's parasitics, the ECO
  stage repairs slew and capacitance, buffers the ports that sign-off wants
  buffered, repairs hold with the typical corner loaded beside SS and FF,
  legalizes only the new and changed cells, and routes the level again on
  guides that the global router updates for the changed nets. A detailed
  route in a new session routes every net, so the stage removes the old
  signal wires first.
* Threshold-voltage swaps. On the ECO's extracted layout, every RVT cell on
  a path within 5 ps of failing setup becomes its LVT twin, and every LVT
  cell on a path that still fails its SLVT twin, unless a hold path through
  it has less than 25 ps. The twins' layouts differ only in their implant
  layers, so no wire moves. LVT cells do not count against the 28% SLVT
  limit.

RTL freeze
----------

The RTL is frozen as of commit ead56a0. Both levels' RTL checks compare
every register of the routed netlists with it and pass (partition-signoff-4;
top-signoff-2, whose only failing items are the 41 partition scan inputs
that the top's stitch rewires, a ``tool:`` row). The open timing items,
input-port hold in the partition and the top's egress merge across three
partitions, are to be closed in the flows; an RTL change after this point
gets an entry here with the report line that calls for it.

The partition's cell area at freeze is 8,903 um2 (partition-signoff-4 on
partition-route-19, taps included, fill not), with 25,485 um2 of macros. At
the specification's 54% the core is 63,681 um2: 231.7 x 274.9 um at today's
height, a die of 233.8 x 277.0 um (64,780 um2). The strip of eight
placements, seven 8.262 um channels and 170.3 um of end zones is then
2,098.9 um long and, at 7:1, 299.8 um tall (629,345 um2), which leaves
22.8 um above the partitions for the spine band and margins, against 34.6 um
today. The flow still sizes the partition for 50% so that it routes
(242.5 x 274.9 um core).

Cell counts and ROWS
--------------------

The first synthesis at the SS corner (RVT) gave these counts:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - plan
   * - ``wcb_partition``
     - 43,768
     - 11,974
     - 25,000
   * - ``beckum_wcb``, own logic
     - 24,655
     - 6,662
     - 16,000
   * - block, eight partitions and the top
     - 374,799
     - 102,454
     - 216,000

``ROWS`` stays at 8. It is the only value that gives the block's 208 macros
(3 x ``ROWS`` + 2 per partition), and the floorplan of four facing column
pairs holds at most 8 rows. ``ROWS`` = 6 would save about 1,300 flops and
1,600 cells per partition, which leaves the block near 360,000 cells, still far
above 216,000, and it would drop the macro count to 160. The cell count is over
the plan because of the read-ahead buffer, the row-local registers on both
sides of the macros, and the spine and delay-line registers at the top. We
added no cells to reach a size and removed none that serve the function.
