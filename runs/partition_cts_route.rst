Partition clock tree and global route, first builds
===================================================

The partition's flow now runs past detailed placement: a clock tree stage
(``6_cts``), global route (``7_grt``), detailed route (``8_drt``) and fill
with the GDS (``9_final``). Each run below started from the stage that its
change touched. Timing is at SS for setup and FF for hold, with placement or
global-route parasitics, 5% derates and 35 ps of setup uncertainty.

Clock tree
----------

The first tree (partition-cts-1) was built by the stock command. The tree
builder put the 26 memories and the eight row clock gates on a tree of their
own and delayed the register tree to match it, with six BUFx12 in a row at
the root (about 240 ps at SS). The registers' mean arrival came to 597 ps at
SS. Hold repair with a 20 ps margin inserted 7,695 buffers and stopped at
-139 ps on the chain inputs, because the flow's functional budget on
``scan_in`` left no room for a delay cell.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ns)
     - hold buffers
     - mean latency SS / FF (ps)
   * - partition-cts-1
     - stock tree, hold margin 20 ps
     - -0.023
     - 7,695
     - 613 (one register)
   * - partition-cts-2
     - scan ports take their shift budget in the flow, margin 10 ps
     - -0.018
     - 3,635
     - 597 / 348
   * - partition-cts-3
     - memory clock pins hung on register leaves after the build
     - +0.001
     - 4,137
     - 561 / 359

Taking the memories' clock pins off for the build left two delay buffers at
the root in place of 42. Each pin then goes on the nearest leaf of the
register tree of its own clock (``FLW-0602 28 memory clock pins put on
register leaves``).

What is left is the port hold. The input budget is ``[0.0, 0.976]`` ns from
the mean clock arrival, and OpenSTA gives the reference pin's clock path no
reconvergence credit, so the 5% derates act on the whole latency on both
sides of an input path::

   Startpoint: ing_data[0] (input port clocked by clk)
   Endpoint: data_q[0]_reg (rising edge-triggered flip-flop clocked by clk)
   364.699   data arrival time        (reference pin, early)
   398.479   data required time       (capture flop, late)
   -33.780   slack (VIOLATED)

Hold repair cannot add the 35 to 70 ps that the inputs need at FF without
breaking their 200 ps setup share at SS. The lever is the tree's latency.

Global route and the macro columns
----------------------------------

The first global route of partition-cts-2 ended with 121,524 overflow, 81,246
on M2 and 38,942 on M4, all of it over the six inner macro columns. The
macros block M1 to M4 and the partition routes no higher than M5, where the
straps and all wires run north to south, so no horizontal wire can cross a
column. The placer does not know this. It had filled the two inner channels
with the page assembler and put some of rows 1 and 6's registers in the next
channel over, and their nets ran straight over the columns::

   violation type: Horizontal congestion
     srcs: net:g_row\[6\].u_row.u_data_lo.rdata\[47\] ...
     comment: capacity:0 usage:4 overflow:4

Moving the stray row cells back after placement (partition-cts-3) left the
overflow as it was (120,751): most of it came from the assembler's logic in
the inner channels, wired to rows in other channels.

The placement now sets every row cell out beside the macro pin that it
serves before global placement, and each channel below the top 40 um is a
fence that holds only its two rows' cells, so the rest of the logic stays in
the north band. The timing-driven placer's own buffering stopped with
``RSZ-2008 buffering pin wire1328/Y: wire step options empty`` inside the
fences, so global placement is now by wire length alone, and the nets with 64
loads or more (59 of them: ``scan_en``, the read-mux selects, the reset) get a
buffer tree by bisection before repair, as the scan enable already did.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - placed WNS (ns)
     - tree WNS (ns)
     - note
   * - partition-cts-4
     - fences, wire-length placement
     - -0.584
     - -0.585
     - read-mux select chained through 14 buffers into the ECC decoders
   * - partition-cts-5
     - fences, fanout trees
     - -0.130
     - -0.117
     - 3,991 hold buffers, inputs still -65 ps at FF

Global and detailed route of partition-cts-5
--------------------------------------------

Global route (partition-route-1) kept its overflow after five passes. The
total is 131,425 (M2 83,225, M3 17,716, M4 26,435, M5 4,049), again over the
inner columns and now also in the north band, which carries every wire
between the channels. Setup at global route is -1.164 ns and TNS -343 ns,
from the detours. repair_design with incremental rerouting had not finished
its first pass after 10 minutes, so the stage now only reports timing.

Detailed route stopped in its first pass, after 5 minutes, with 25 errors
of one kind, all at pins of the check macros (``fakeram7_256x32``) at the
foot of the columns of rows 0, 1, 5 and 6::

   Failed to find a path between pin g_row\[0\].u_row.u_check.u_macro/rd_out[1] and source aps:
   ( 616 156 3 ) (Idx) / ( 11970 1692 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net g_row\[0\].u_row.macro_check\[1\] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).

The global route's map had its heaviest overflow over the same columns'
feet, so the guides most likely send these nets across the macros, where the
detailed router has no track. No GDS, routed views or whole sign-off run
came out of this pass.

Not run: antenna repair (ASAP7 has no antenna rules), fill, the GDS stream,
the views from a routed partition, and ``signoff run`` on a routed layout.
The fix has to take horizontal traffic off the columns: the write data and
the read mux would have to be arranged per channel, so that the band only
carries one bus to each channel, or the columns would need gaps for
horizontal crossings. Both change the floorplan of the plan, and the first
changes the RTL.
