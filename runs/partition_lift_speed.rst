Partition: the channel procedures, counted once a call
=====================================================

What was run
------------

The partition's global placement stage took 620 s on partition-route-20 and
753 s in the CI dry run on 71e0da8, which set CI's time. The stage was run
again one top-level command at a time, with the time of each printed, on
the flow of b432021 (6 threads, the same 3_pdn database as partition-route-21):

======================================  =======
command                                 seconds
======================================  =======
``open_stage 3_pdn``                    3.8
row cells set beside their macro pins   6.7
``global_placement``                    17.6
``lift_stray_cells``                    729.4
``estimate_parasitics -placement``      4.0
``check_constrained``                   3.5
======================================  =======

``lift_stray_cells`` asked, pin by pin, in which channel every other pin of
each cell's nets stood. Every cell on the scan enable, reset and select
nets walked all their thousands of pins, with a database query for each
place.

The change
----------

``flow/wcb_partition/channels.tcl`` now finds each pin's channel once a call,
keeps counts of pins per net and channel (and of row-cell and macro pins
among them), lowers the counts as each stray cell is lifted, and carries the
anchoring from cell to cell by flagged nets instead of by the pins of each
net. The median of a corner buffer's pins, which the corner buffer rule
needs, is now taken only when the bin over its channel is full. The rules
are unchanged.

Equal results
-------------

Databases were saved just before the stage's call to ``lift_stray_cells``
at global placement, detailed placement and the clock tree stage (the last
read once as the first call of that stage, and once with
``clock_tree_built`` set, as the later calls run). On each,
``scripts/lift_positions.tcl`` lifted the cells with the procedures of
71e0da8 and with the new ones and wrote every cell's name and place:

=================================  =====  ==============  ===========  ==========
database                           moved  71e0da8 (s)     new (s)      places
=================================  =====  ==============  ===========  ==========
before the global placement call    726   671.6           3.7          identical
before the detailed placement call 1,483  241.3           4.8          identical
clock tree stage, tree not set     1,537    7.1           4.7          identical
clock tree stage, tree set         1,416    6.7           5.2          identical
=================================  =====  ==============  ===========  ==========

The placement stage's result of the profiled run, made with the old
procedures, was byte for byte the 4_gpl database of trial partition-route-21c
(same flow, same 6 threads), so runs repeat exactly and the new procedures
give the same databases. Every connected pin had a shape on these databases,
so the pin-by-pin code's two ways of placing a pin without one never
applied. The databases after the clock tree stage were not compared as a
whole; the procedures' output on its two kinds of call was.

What it gains
-------------

About 670 s at global placement and 240 s at detailed placement, in every
partition build and in CI, whose partition strand the placement stages set.
