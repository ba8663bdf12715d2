source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
add_partition_views

open_stage 6_cts 1
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set layer_adjustment 0.25
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/7_grt_congestion.rpt

# REPAIR
# The constraints are read again on the routed estimate, as sign-off reads
# them after extraction.
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design -max_wire_length $max_wire_um
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10.0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/7_grt_incremental_congestion.rpt

# GATES
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
global_connect
check_constrained
check_supplies

report_stage 7_grt
save_stage 7_grt
report_functional_timing 7_grt
