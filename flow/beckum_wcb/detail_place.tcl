source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
add_partition_views

open_stage 4_gpl
source flow/scan/enable_tree.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_um

# TIMING REPAIR
# Setup repair works on the functional mode. With scan_en free, the scan
# enable arcs of the partitions' views, several nanoseconds deep, would take
# all of its effort, while shift has the 10 ns period.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Timing repair removes and resizes cells without a look at slew: in
# top-route-7 it removed 14 buffers and resized 131 cells, and the worst
# placed path then ended in an unbuffered 357 um wire from an AND2x6 to
# u_arbiter.buffered_seen[6]_reg/D (62.6 fF, 861 ps of slew, -0.070 ns).
# A second electrical repair after it found that one slew miss and
# buffered it (trial top-place-15 on top-route-7's global placement:
# -0.047 ns, TNS -0.208 ns).
repair_design -max_wire_length $max_wire_um

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# GATES
estimate_parasitics -placement
global_connect
check_constrained
check_macro_placement
check_supplies

report_stage 5_dpl
save_stage 5_dpl
report_functional_timing 5_dpl
