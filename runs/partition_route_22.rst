Partition-route-22: clock gates in the band, and the split stage
================================================================

What was run
------------

``make build/wcb_partition/9_final.gds`` from a worktree at 798b7cd (the
clock gate rule of 78294cd and the split stage), in a build folder of its
own that held copies of partition-route-21's databases through detailed
placement (stamps unchanged) and the tree and global route databases of
trial partition-cts-icg-2, which are this run's: that trial ran the
committed tree stage (``runs/partition_clock_gates.rst``). Six threads.
Beside it ran the top's sign-off (whose first start the out-of-memory
killer stopped), flat timing and a CI dry run.

Stage times: tree 563 s, global route 1,013 s, route 3,890 s (peak
31.4 GB), ECO 4,656 s (peak 33.9 GB).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ns)
     - TNS (ns)
     - hold (ns)
     - router
   * - tree
     - -0.045
     - -0.437
     - not read
     -
   * - global route, after repair
     - -0.031
     - -0.129
     - -0.049 (FF)
     - 7 overflowing gcells (145 on route-21)
   * - route, extracted
     - -0.095
     - -2.75
     - -0.064
     - six passes: 29,327, 7,803, 6,184, 967, 354, 161 markers (route-21:
       27,810 to 165)
   * - ECO, extracted
     - -0.284
     - -56.3
     - -0.063
     - twelve passes of the full reroute: 29,300, 7,042, 5,448, 725, 399,
       266, 173, 112, 92, 61, 9, 9 markers (41 on route-21)

- The route stage's 161 markers stand where the clock gates do not: 105 at
  x = 40 to 60 um and 54 at x = 160 to 180 um, both at y = 220 to 240 um,
  the mouths of the first and third channels in the band; on route-21, 87
  and 46 stood there and 30 more at y = 100 to 120 um along the clock leaf
  wires, which are gone.
- The ECO's full reroute ends at 9 markers (41 on route-21): 3 metal
  spacing and 2 end-of-line markers against the data_hi macros' edges at
  x = 45.0 and 199.7 um, y = 211.6 to 213.4 um, 3 shorts
  (``_22249_`` to ``net902``, ``g_row[6].u_row.address_q[5]`` to the
  macro, VDD to ``fanout_tree_0_l0_122_net``) and one recheck.
- The ECO's extraction reads worse than route-21's: -0.284 ns, TNS
  -56.3 ns, 144 slew and capacitance misses. The worst path is again a new
  net of the ECO's repair taken far round by the reroute: ``wire9293``
  (BUFx3) drives 55.5 fF, and ``wire3182/A`` sees 914 ps of slew, on the
  read bus from ``g_row[1].u_row.read_check[28]_reg`` into
  ``u_assembler.g_decode[3].u_decode.check_q[4]_reg``; the next paths,
  into ``u_assembler.buffer_q[0][*]`` and ``data_q`` of the first decoder,
  miss by 100 to 150 ps.

The split stage
---------------

It planned 150 buffers on 106 of the 114 nets with a load over the slew
limit (FLW-0842), named 7 nets from the ECO's markers, and removed 113
wires (263 nets on the new cells or named). Its detailed route stopped in
its first pass, at 70% with 2,552 markers and 32.6 GB, with ``[ERROR
DRT-1231] Pin u_assembler.buffer_q\[7\]\[69\]_reg/SE does not have access
point``. That register (x = 130.5 um, y = 264.6 um) is not on a split net
nor on a marker net (its SE pin is on ``fanout_tree_0_l0_667_net``); the
first guess was a new buffer legalized beside it. A dry run of the
stage's placement on the same database (to legalization, no route) put
no new buffer within 21 um of the register, in the same row or the next.

A second start at 738ff9a gave every new buffer a site of padding each
side before legalization, and found the buffers by the loads that they
took (``insert_buffer`` renames them apart, so the stage's list of new
cells had held no instance). It stopped on the same error at the same pin,
in its first pass, 8.8 minutes into the route. The padding went out of the
flow again; the lookup fix stays. The cause is not found: the ECO stage's
full reroute of the same layout routed that pin, and on partition-route-21
the same kind of route, over standing wires, ran to its end (the split and
fix trials). Read from the ECO's database afterwards: the register is an
SDFHx1 in R0 at x = 130.464 um, y = 264.600 um; its SE pin has an M2 shape
inside the cell (y = 264.636 to 264.654 um) besides its M1 shapes, and the
ECO's wire of ``fanout_tree_0_l0_667_net`` runs on M2 along that shape from
x = 130.617 to 131.949 um. What the next attempt can try is removing the
wires of the nets on such M2 pins before the route, and reading the pin
access of that register in a session that keeps the ECO's wires.

The stage wrote no database, so the swap and final stages did not run, and
partition-route-22 has no final database, GDS or sign-off run. The
partition's committed results stay partition-route-21's.

A third start, a trial from the same worktree with the stage's script
changed only to remove the wire of ``fanout_tree_0_l0_667_net`` as well
(not committed), ran past that point: its first two passes left 5,397 and
270 markers, both over the whole die (about 12 minutes each). In its third
pass it stopped on the same error at another register's pin, ``[ERROR
DRT-1231] Pin u_assembler.buffer_q\[6\]\[83\]_reg/SI does not have access
point``. So the fault is not one net: in a route over the standing wires
of this layout, scan pins of SDFHx1 registers lose their access points. The
split stage stays in the flow unproven; the next step is to read why the
router's pin access fails on these registers with the ECO's wires in place
(the route-21 trials of the same kind did not meet it).
