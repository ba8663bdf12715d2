source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
add_partition_views

open_stage 5_dpl

# CLOCK TREE
# The partitions are macro sinks. The tree builder reads their clock
# insertion from the views and starts their branches that much earlier, so
# their registers and the top's share one edge.
set clock_estimate_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_wire_rc -clock -layer $clock_estimate_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup is repaired in the functional mode, as at placement. Hold is
# repaired with scan_en free, so that the shift paths get it too.
set hold_margin 10.0
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# GATES
estimate_parasitics -placement
global_connect
check_constrained
check_macro_placement
check_supplies

report_clock_skew -digits 3
report_stage 6_cts
save_stage 6_cts
report_functional_timing 6_cts
