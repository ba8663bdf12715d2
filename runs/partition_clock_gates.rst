Partition: row clock gates lifted into the band (trials to global route)
======================================================================

Why
---

On partition-route-21 the global route overflowed in 145 gcells, and the
ECO stage's router left 41 markers; sign-off found 47 (partition-signoff-7),
32 of them M4 shorts at y = 100 to 113 um. The global route's congestion
report (``7_grt_congestion.rpt``) names two nets in 118 of its 141 entries:
``clknet_leaf_1_clk`` and ``clknet_leaf_2_clk``, each 59 times; the ECO's
marker report names them in 20 of its 41 markers.

Read from partition-route-21's ``8_eco.odb`` (a short OpenROAD script, not
committed):

- ``clknet_leaf_1_clk`` runs from ``clkbuf_leaf_1_clk`` (BUFx8, at
  x = 165.6 um, y = 218.7 um, in the north band) to four row clock gates:
  rows 4 and 5 at x = 141.2 and 158.0 um (third channel) and rows 6 and 7
  at x = 204.2 um (fourth channel), all at y = 108 to 111 um.
  ``clknet_leaf_2_clk`` drives rows 0 to 3 in the first and second channels
  in the same way.
- The data macros stand from y = 47.5 to 131.5 um. The partition routes on
  M1 to M5, the macros block M1 to M4, and M5 runs north to south, so no
  wire may cross a column between two channels below the band.
- The wire of ``clknet_leaf_1_clk`` runs on M4 from x = 142 to 204 um at
  y = 108 to 113 um, straight through the macros of rows 5 and 6; one of
  its global-route guides is an M4 box from x = 165.3 to 204.6 um at
  y = 112.3 to 112.9 um. The sign-off shorts are that wire against the
  macros' M4 blockage and their supply pins (24 nm tall, the full M4 width).

The flow already keeps data nets that reach several channels in the band
(``split_channel_nets``) and keeps every clock sink where the tree builder
put it; the row clock gates are clock sinks of the leaf nets, so nothing
stopped the leaf net from joining gates in two channels.

What was run
------------

Both trials from a worktree at 2027f31 with a change to the clock tree
stage only, on copies of partition-route-21's databases through detailed
placement (stamps unchanged), ``make build/wcb_partition/7_grt.odb`` at
the flow's six threads.

partition-cts-icg-1
   Every clock gate below the top of the columns moved up into the band
   above its place (``column_top`` + 1 um), before the tree stage's
   legalization. Eight gates moved (FLW-0610).

partition-cts-icg-2
   The same, and the root buffer of each gate's own tree (the only load of
   its ``GCLK`` net) moved with it, so that this buffer, not the gate,
   drives the wire down the channel. This is the rule now in
   ``flow/wcb_partition/cts.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - tree stage WNS / TNS (ns)
     - global route WNS / TNS (ns)
     - hold after repair (ps, FF)
     - overflowing gcells
   * - partition-route-21 (before)
     - -0.045 / -0.364
     - -0.014 / -0.014
     - -58.1
     - 145
   * - partition-cts-icg-1
     - -0.044 / -0.388
     - -0.222 / -32.08
     - not read
     - 19
   * - partition-cts-icg-2
     - -0.045 / -0.437
     - -0.031 / -0.129
     - -48.8
     - 7

- In icg-1 the lifted ``ICGx1`` cells drove their gated clock wire down the
  channel alone: 21.5 fF, 336 ps of slew and 166 ps of delay at
  ``g_row[7].u_row.u_gate.u_icg/GCLK`` (2.5 fF and 45 ps on route-21), so
  every register of those rows launched late and the read paths out of the
  rows failed at global route.
- In icg-2 the gated clock nets are short again, the clock leaf nets are
  gone from the congestion report, and the 7 gcells left are at the
  channels' mouths in the band (x = 43 to 66, 141 and 194 to 201 um,
  y = 217 to 231 um), on data nets. Its worst path at global route
  (-0.031 ns, ``_63652_`` through ``fanout_tree_3`` into
  ``egr_data[228]_reg``) does not pass a row clock gate.

What it decided
---------------

The icg-2 rule went into the clock tree stage. It was judged at global
route only: neither trial was routed in detail. Partition-route-21's
databases were built before it, so its tree stage does not have it, and
``make`` builds the partition again from the tree stage.
