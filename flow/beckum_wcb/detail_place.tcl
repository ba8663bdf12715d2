source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
add_partition_views

open_stage 4_gpl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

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

# FUNCTIONAL TIMING
set_case_analysis 0 [get_ports scan_en]
set report $build_dir/reports/5_dpl_func.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 3 > $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
set handle [open $build_dir/reports/5_dpl_func.summary w]
puts $handle [format "func_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $handle [format "func_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $handle
