Partition: a second repair with only the changed nets routed again (trial)
=========================================================================

What was run
------------

Trial partition-route-21-fix, from a worktree at 44b4471, on
partition-route-21's ``8_vt.odb`` (after the swaps) with the ECO stage's
extracted SPEF, 6 threads. The script was not committed; its commands were:

.. code-block:: tcl

   open_stage 8_vt 1; set_propagated_clock [all_clocks]; restore_parasitics
   # the ECO stage's layer adjustments, then
   set placed [eco_begin]                  ;# global_route -start_incremental
   set_dont_use $hold_cells
   repair_design -slew_margin 10 -cap_margin 10
   set changed [eco_legalize $placed]      ;# only new and changed cells move
   # odb::dbWire_destroy on the nets of the changed cells only
   global_route -end_incremental -congestion_iterations 5 -allow_congestion
   detailed_route -droute_end_iter 7 ...
   extract_layout ...

The ECO stage itself destroys every signal wire before its route: an
earlier trial of a route of only the changed nets, on partition-route-16
(``partition_eco.rst``), had the detailed router report 2.2 million markers
half-way through its first pass. One possible difference: an extraction
drops the router's patches from the open database, and the route stage has
since been made to save before it extracts (``route_patches.rst``);
whether route-16's database lacked its patches was not checked.

Results
-------

- ``repair_design`` found 170 slew misses (with its 10% margin) and
  inserted 43 buffers; 43 cells were added, 81 nets lay on them, and 38
  wires were destroyed.
- The detailed router kept the other wires. Markers after each pass:
  1,723, 143, 126, 45, 39, 39, 27, 27 (41 before the trial). Its first
  pass, over the whole die, took about 25 minutes, the other seven under
  two minutes each; 33.6 minutes in all, peak 34.5 GB.
- Extracted: setup -0.051 ns at SS (unchanged, the same endpoint), hold
  -0.064 ns, 89 pins over the slew limit (102 before).

What it decided
---------------

- Routing only the changed nets again works on these databases: the other
  nets kept their wires, and the markers fell from 41 to 27.
- ``repair_design`` does not mend the detoured nets. On the worst,
  ``wire1386/A`` still reads 1.43 ns: the repair buffers by the placement's
  Steiner estimate of a net, which is about 100 um here, not by the routed
  length, so it finds nothing to buffer. A mend needs a buffer placed on the
  net's routed path, or the net routed again clear of the channel's mouth.
  Neither was tried in this session.

Second trial: a buffer half way along the routed path
-----------------------------------------------------

Trial partition-route-21-split, on the first trial's result (``8_fix``
with its SPEF), from the same worktree, script not committed. For each net
with a pin over the slew limit whose routed wire, decoded from the
database, was longer than 120 um, a BUFx4 went in at the point half way
along the decoded path (``insert_buffer -net ... -location``); then the
same legalization, wire removal on the changed nets, incremental global
route and an eight-pass detailed route that kept the other wires. A first
attempt was stopped by the out-of-memory killer beside the top's drc run
and was started again alone.

- 82 nets were split. They were the ECO's new nets: ``net9097``, behind
  the worst setup path, had 483 um of wire between cells 100 um apart
  (its half-way point stood at x = 220.9 um, by the east edge); the others
  had 221 to 358 um.
- Markers after each pass: 3,852, 202, 151, 36, 35, 35, 28, 28 (27
  before). The first pass took about 25 minutes.
- Extracted: 41 pins over the slew limit (89 before, 102 on
  partition-route-21), but setup went from -0.051 to -0.118 ns at SS (TNS
  -1.62 ns), hold -0.066 ns.
- The new worst path runs from ``rst_n_q_reg`` through a branch of its
  fanout tree into ``g_row[3].u_row.u_gate.u_icg/ENA``: the buffer at the
  middle of a net with several loads took all of them (66 fF, 280 ps of
  slew at its output), so it added a stage and mended nothing. A split
  helps only a net with one load, or with the buffer on the branch towards
  the failing pin.

Neither trial's database went into the flow: the partition's committed
results stay partition-route-21's.
