source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/extract.tcl
add_partition_views

open_stage 7_grt 1
# The detailed route runs at the stage's thread count (setup.tcl).
set_thread_count $threads

# DETAILED ROUTE
# The first pass over the top took about 40 minutes at 4 threads beside the
# partition's route, with 8,119 markers at 60% of it (top-route-1, stopped).
# In top-route-3 two passes at 4 threads took 49 and 54 minutes and left
# 14,882 and then 1,659 markers, most of them in the spine band. -droute_end_iter
# counts from 0. The route stops after $detail_route_passes passes, so that a
# routed database reaches the GDS and the sign-off run with its markers counted.
set detail_route_passes 5
detailed_route -output_drc $build_dir/reports/8_drt_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter [expr {$detail_route_passes - 1}]

# GATES
# The router's report lists one "violation type" line per marker left.
set handle [open $build_dir/reports/8_drt_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $build_dir/reports/8_drt.summary w]
puts $handle "router_violations $violations"
close $handle
if {$violations} {
  utl::warn FLW 801 "detailed routing left $violations violations, listed in $build_dir/reports/8_drt_drc.rpt"
}

# PARASITICS
# OpenRCX encodes every net's wire again in the open database and drops the
# router's patches, the minimum-area and corner fills that the router had
# counted clean (95,633 on partition-route-19, whose sign-off then found
# about 20,000 V1 enclosure and M2 minimum-area errors on their spots). The
# database is saved first, so the extraction only writes the SPEF that the
# ECO reads.
utl::info FLW 902 "[rename_nets_sharing_cell_names] nets that shared a name with a cell renamed"
save_stage 8_drt
set_propagated_clock [all_clocks]
extract_layout $build_dir/8_drt.spef
utl::info FLW 810 "extracted: [slack_summary]"
