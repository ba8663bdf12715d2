Beckum-WCB integration notes
============================

These notes are for the team that places Beckum-WCB in the controller and for
the top level that places the partition. The top-level interface is in
``doc/interface.rst``.

Partition ports
---------------

All partition pins are on M5 on the north edge, in the order of this table
from west to east, with ``clk`` at the centre. Within a bus, bit 0 is the
westmost pin. The order is the same in all
eight placements. "Shared" signals are one bus along the spine that every
partition taps. "Own" signals are wired to one partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - kind
     - meaning
   * - ``ing_desc_valid``
     - in
     - 1
     - own
     - a descriptor for this partition is on ``ing_desc``
   * - ``ing_desc``
     - in
     - 43
     - shared
     - ``[24:0]`` tag ``lp[27:3]``, ``[26:25]`` sector, ``[42:27]`` host tag
   * - ``ing_sel``
     - in
     - 1
     - own
     - the beat on ``ing_data`` is for this partition
   * - ``ing_data_valid``
     - in
     - 1
     - shared
     - a beat is on ``ing_data``
   * - ``ing_data``
     - in
     - 256
     - shared
     - beat data
   * - ``ing_bad``
     - in
     - 1
     - shared
     - with the beat: the sector is marked bad
   * - ``ing_credit``
     - out
     - 1
     - own
     - one-cycle pulse: a free slot is reserved for the next descriptor
   * - ``cfg_flush``
     - in
     - 1
     - shared
     - one-cycle pulse on the descriptor path: flush
   * - ``cfg_inject``
     - in
     - 10
     - shared
     - with the beat: ``[1:0]`` mode (1 single, 2 double), ``[9:2]`` bit
   * - ``egr_credit``
     - in
     - 1
     - own
     - one beat credit
   * - ``egr_page_ready``
     - out
     - 1
     - own
     - one-cycle pulse: a page has four beats in the read-ahead buffer, or
       its first beat when its reads follow the previous page's without a
       break
   * - ``egr_page_sectors``
     - out
     - 2
     - own
     - with ``egr_page_ready``: the page's sector count less one
   * - ``egr_page_buffered``
     - out
     - 1
     - own
     - one-cycle pulse: a page's last beat is in the read-ahead buffer
   * - ``egr_valid``
     - out
     - 1
     - merged
     - a beat
   * - ``egr_first``
     - out
     - 1
     - merged
     - first beat of the page
   * - ``egr_last``
     - out
     - 1
     - merged
     - last beat of the page
   * - ``egr_err``
     - out
     - 1
     - merged
     - uncorrectable error in this beat
   * - ``egr_desc``
     - out
     - 46
     - merged
     - ``[24:0]`` tag, ``[26:25]`` sector, ``[42:27]`` host tag, ``[43]``
       partial, ``[44]`` bad, ``[45]`` double error so far in the sector
   * - ``egr_data``
     - out
     - 256
     - merged
     - beat data, single errors corrected
   * - ``clk``
     - in
     - 1
     - clock
     - centre of the edge
   * - ``rst_n``
     - in
     - 1
     - shared
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - shared
     - scan shift enable, a buffered net
   * - ``scan_in``
     - in
     - 8
     - chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain
     - scan chain outputs

"Merged" outputs are zero in every cycle without a beat, so the top ORs the
eight partitions' outputs into one bus.

Partition timing contract
-------------------------

* Every input except ``clk`` and ``scan_en`` goes straight into a flop next to
  its pin, and every output comes straight from a flop next to its pin.
* The partition uses at most 0.2 ns of the cycle on its side of each pin: an
  input's setup plus its wire to the first flop, or an output's clock to
  output plus its wire to the pin. The top has the rest for a spine hop.
* The first data beat of a sector reaches ``ing_sel`` exactly ``D`` = 4
  cycles after its descriptor's ``ing_desc_valid``, or later. Data beats of
  one sector may have gaps. Sectors to one partition follow each other in
  stream order, and the next descriptor can arrive while the last ``D - 1``
  beats of the previous sector are still to come after the descriptor's
  cycle.
* A partition sends ``ing_credit`` at most once for each descriptor it has
  taken, plus one after reset.
* ``ing_credit`` comes 5 cycles after ``ing_desc_valid``, 4 + ``k`` cycles
  after it when the probe starts a displacement chain of ``k`` moves, and
  5 + ``k`` when the chain ends by queueing the entry in hand, while a slot
  is free, no read waits on a row and no flush walk or eviction is under
  way.
* A credit that reaches the credit input register in cycle ``c`` and finds a
  beat in the read-ahead buffer puts that beat in the output registers in
  cycle ``c + 1``.
* ``cfg_flush``: the directory walk ends within 100 cycles.
* ``ing_bad`` is high on the beat at which the fault shows and on every pad
  beat, so the 128th beat of a bad sector always carries it. The partition ORs
  it over the sector.
* ``cfg_inject`` has a non-zero mode only on the beat that it applies to.
* The reset reaches each partition through a copy of the registered
  ``rst_n`` per zone (west, between partitions 2 and 3, between 5 and 6,
  east). The copies are equal in logic, and synthesis must keep them apart.

Partition port budgets
----------------------

The partition uses at most 200 ps of the 1176 ps cycle on its side of each
pin, so the top has 976 ps for the spine hop. An input arrives 976 ps after
the clock and an output is valid 200 ps after the clock. Both delays count
from the mean clock arrival at the partition's registers, so they stay right
once the partition's tree is built. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay (ns)
     - output delay (ns)
   * - every input except ``clk``
     - ``func``
     - 0.976
     -
   * - every output
     - ``func``
     -
     - 0.976
   * - every input except ``clk``
     - ``shift``
     - 4.0
     -
   * - every output
     - ``shift``
     -
     - 4.0

Every input, ``clk`` included, is driven by a ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF. The ``shift`` period is 10 ns.

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. It is the one
input besides ``clk`` that reaches logic without a pin register, because it
drives the scan enables of every flop and the test enables of the row clock
gates. The scan ports (``scan_in``, ``scan_out``) carry the same budgets as
the functional ports, and each chain starts and ends at the flops nearest
its pins. In ``func`` the partition's SDC sets a false path from
``scan_in``: with ``scan_en`` at 0 a scan input has no functional reader,
which ``make check-scan-func`` proves on the routed partition (each
``scan_in`` reaches only the SI pin of its chain's first flop, whose SE comes
from ``scan_en``, and the flop ignores SI while SE is 0). The top's shift
timing of the chain links between partitions is unchanged.

Hand-off views
--------------

``make top-gds`` builds the top's GDS and, from the same final database,
its abstract and timing views. ``make signoff`` builds them on its way.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/beckum_wcb/9_final.gds``
   * - abstract
     - ``build/beckum_wcb/views/beckum_wcb.lef``
   * - timing, one file per corner
     - ``build/beckum_wcb/views/beckum_wcb_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - netlist
     - ``build/beckum_wcb/views/9_final.v``
   * - parasitics
     - ``build/beckum_wcb/views/9_final.spef``
   * - constraints
     - ``build/beckum_wcb/views/beckum_wcb.sdc``

Each Liberty view is written by ``write_timing_model`` in a session that
loads only its own corner, with the partitions read as their own view of
that corner and the top's extracted SPEF. With several corners loaded, the
fast view would take the slow clock-to-output and hide hold. The top's SDC
is read without the driving cell on ``clk``, which ``write_timing_model``
would count into every arc. It is read as the flow reads it, with
``scan_en`` free, so the arcs cover the scan paths as well as the
functional ones at the functional period. The SRAMs inside the partitions
have typical-only views, so every arc through a partition is an estimate.
