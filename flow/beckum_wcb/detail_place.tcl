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
