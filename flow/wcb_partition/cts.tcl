source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl

open_stage 5_dpl

# CLOCK TREE
set clock_estimate_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40

# The platform estimates clock wires at the M2 resistance. The tree is
# routed on M4 and M5, so it is estimated on M5.
set_wire_rc -clock -layer $clock_estimate_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints read from the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup is repaired first, then hold at both corners with a margin for the
# difference between the flow's estimate and extracted parasitics.
set hold_margin 10.0
repair_design
repair_timing -setup -repair_tns 100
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
