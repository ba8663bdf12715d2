Partition-route-20 and top-route-6: both levels rebuilt on a new machine
=========================================================================

The machine was replaced between sessions and its build folder came back
empty, so both levels were built again from the committed files with
``make partition-gds`` and the top's targets (commits 45fc98d to the one
that adds this record). The partition's synthesis, floorplan and placement
repeat partition-route-19's (detailed placement -0.042 ns at SS, 50.9%).
Figures are from the stages' summaries, logs and reports in the build
folder, read with small scripts in this session.

Partition stage times at 6 threads: synthesis 24 s, floorplan 12 s, grid
77 s, global placement 620 s, detailed placement 370 s, tree 534 s, global
route 732 s, detailed route 59 minutes.

Partition, tree and global route
--------------------------------
- Tree stage: -0.045 ns at SS (TNS -0.372 ns), 316 input ports buffered at
  their pins, no hold delay cell on an input (none keeps the 60 ps setup
  reserve), 18,172 cells padded in 249 crowded bins.
- Global route: -0.195 ns before repair, -0.018 ns (TNS -0.035 ns) after,
  hold -0.055 ns (input ports), 158 overflowing gcells (148 on route-19).

Partition detailed route (route stage, six passes)
--------------------------------------------------
Markers after each pass: 28,299, 7,254, 6,145, 1,765, 1,016, 849 (route-19:
27,613, 7,369, 6,730, 1,762, 891, 612). 539 of the 849 lie in the crowded
spot (x = 25 to 55 um, y = 210 to 245 um); two smaller groups stand at
x = 160 to 170 um and 200 to 210 um, y = 220 to 230 um (97 and 75). Passes
took 16.5, 19.7, 12.2, 6.2, 2.5 and 1.9 minutes, peak 31.8 GB. Extracted:
setup -0.083 ns (TNS -1.31 ns), hold -0.055 ns.

Partition ECO, first attempt (stopped after its route)
-------------------------------------------------------
The ECO stage's new route of twelve passes (b6a5f71) took the markers to
123: 29,109, 7,438, 6,641, 1,598, 1,123, 874, 655, 460, 311, 223, 175, 123;
95 of them in the crowded spot (48 shorts, 30 end-of-line keep-out, 26
spacing). Passes six to eleven took about two minutes each.

Its electrical repair, though, inserted 356 buffers in 281 nets and chose
the delay cell HB1xp67 for long nets, since the nets that repair_design
splits have no parasitics in that session (EST-0027) and it saw no wire on
them. On the extracted layout setup read -0.567 ns at SS (TNS -14.4 ns),
worst through wire8999 and wire8902 (HB1xp67, 495 ps and 1,073 ps of slew),
and 344 pins broke the slew limit against 203 before. The run was stopped
at its swap stage. The ECO stages of both levels now keep every delay cell
out of electrical repair and free HB1xp67 and HB2xp67 again for hold
repair only.

Top-route-6, through global route
---------------------------------
The top was built on views written from partition-route-20's routed
``8_drt.odb`` (``make PARTITION_VIEW_SOURCE=build/wcb_partition/8_drt.odb``),
that is before the partition's ECO, so that it could start while the
partition's ECO ran; the pdn stage has the five-row supply stacks of
8df781a for the first time in a full build, and the tree stage sets the taps
of lone registers halfway (b6a5f71).

- Stage times at 4 threads: synthesis 8 s (26,925 cells, 6,659 flops),
  floorplan 16 s, grid 349 s, global placement 227 s, detailed placement
  567 s, tree 861 s.
- Detailed placement: -0.071 ns at SS (TNS -0.279 ns), hold -0.128 ns at
  FF before the tree (top-route-5: -0.064 ns), 80.7%.
- Tree: 8 leaves, 25 register groups; 10 of the 14 lone reset zone
  registers' taps stand halfway to their register, more than 40 um from
  their leaf. Setup -0.017 ns at SS (TNS -0.077 ns; top-route-5: -0.028 ns),
  hold +0.004 ns at FF. The worst path starts at
  ``g_reset_zone[3].rst_copy_reg``, whose clock pin sees 36 ps of slew at
  SS on the placement estimate (sign-off read 117 ps at TT on such a pin on
  top-route-5, routed). The balance report's taps are within -14.2 to
  +4.5 ps of the 1,128.5 ps target at SS.
- Global route: no overflow on M2 to M7 after the extra iterations (M2
  23%, M4 23% of derated resources); setup -0.076 ns at SS (TNS -4.96 ns),
  hold +0.002 ns at FF after repair (top-route-5: -0.068 ns, TNS -6.89 ns).

The top's detailed route was not started: it needs about 23 GB, which the
machine did not have beside the partition's ECO route (32 to 35 GB), and it
could not have ended before this session's hand-in.

Partition ECO, second attempt (400d7a2)
---------------------------------------
With the delay cells kept out of electrical repair, repair_design inserted
367 buffers in 281 nets (BUFx cells), 8 output ports got a BUFx2 and hold
repair added 44 delay cells; 426 cells were legalized and all 61,767 signal
nets routed again in twelve passes (90 minutes): 29,090, 7,572, 6,435,
1,476, 855, 734, 619, 498, 479, 417, 333, 275 markers. 243 of the 275 lie
in the crowded spot (169 in the 10 um bin at x = 40 to 50 um, y = 230 to
240 um): 102 end-of-line keep-out, 96 shorts, 37 spacing. The first
attempt's route ended at 123 on nearly the same cells, so the count after
twelve passes moves by about a factor of two between routes of one
placement.

On the extracted layout the stage reads setup -0.165 ns at SS (TNS
-1.83 ns; -0.083 ns before the ECO), hold -0.055 ns (input ports, which
hold repair leaves alone), and 68 slew and capacitance violations (203
before). The worst path is a row's read bus through a new repair buffer,
wire9006, which stands at y = 121 um in the channel, halfway between the
existing buffers wire1645 (y = 62 um) and wire1644 (y = 218 um); after the
new route its net carries 68 fF and 413 ps of wire delay to wire1644, about
three times what a straight 96 um wire would carry, which points to a long
detour in the new route (inferred from the load; the route itself was not
read). Every net is routed anew in this stage, and channel nets can
come out longer than in the route that the repair was computed on.

Partition-signoff-6
-------------------
``signoff run signoff/wcb_partition.toml --record -j 12``, whole, on
partition-route-20's GDS: SIGNOFF OPEN, 22 checks pass, open routing, drc,
lvs, slack and electrical, each on its pending row. Against
partition-signoff-5 (route-19b, no ECO edits): routing 622 to 283 markers
(166 to 104 shorts), drc 50 to 26 markers in the same 140 windows, LVS 57
to 18 shorts, all in the crowded spot; slew 226 to 63 pins at SS, the
worst now wire1644/A at 1.195 ns; the 8 scan_out ports buffered;
``scan_out[7]`` setup -0.013 to -0.005 ns; the directory table's read
enable meets hold at FF; input-port hold -0.062 ns at SS, -0.041 ns at TT,
-0.030 ns at FF (316 endpoints); clocks, power (63.7 mW) and IR (0.55% VDD,
0.82% VSS) pass.
