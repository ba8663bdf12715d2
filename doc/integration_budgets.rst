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
the functional ports in ``func``, so each chain starts and ends at the flops
nearest its pins.
