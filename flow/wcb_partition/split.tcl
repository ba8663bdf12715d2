source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/extract.tcl
source flow/lib/eco.tcl
source flow/lib/vt_swap.tcl
source flow/lib/route_split.tcl

# SPLITS OF LONG ROUTES
# The ECO stage repairs slew on the route stage's parasitics and then routes
# again, and the incremental global route takes some of its new nets far
# round the channels' congested mouths (on partition-route-21 the worst,
# 1.43 ns of slew behind 483 um of wire between cells 100 um apart, carried
# the worst setup path). Each net with a load over the slew limit gets
# buffers along its routed path (flow/lib/route_split.tcl).
set corners {ss ff tt}
open_stage 8_eco 1
set_propagated_clock [all_clocks]
set ::extracted_spef $build_dir/8_eco.spef
restore_parasitics
utl::info FLW 810 "before the splits: [slack_summary]"

# The longest run of routed wire that a split leaves to one driver.
set split_step_um 120
set split_buffer BUFx4_ASAP7_75t_R

# PLACE AND ROUTE THE SPLITS
# The global route stage's layer adjustments, as in the ECO stage.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set placed [eco_begin]
set buffers [split_long_routes $build_dir/reports/8_split_slew_before.rpt $split_step_um $split_buffer route_split]
lappend buffers {*}[split_marker_nets $build_dir/reports/8_eco_drc.rpt $split_buffer short_split]

set changed [eco_legalize $placed]

# Every signal wire is removed and the design routed again on its guides,
# which the global router has updated for the new nets only. Routing just
# the changed nets over the kept wires stopped in each of three starts of
# partition-route-22 with DRT-1231, a register's scan pin left without an
# access point by its neighbours' wires (runs/partition_route_22.rst).
set violations [eco_reroute $changed $threads 12 $build_dir/reports/8_split_drc.rpt -congestion_iterations 5 -allow_congestion]

# GATES
if {$violations} {
  utl::warn FLW 801 "detailed routing left $violations violations, listed in $build_dir/reports/8_split_drc.rpt"
}
global_connect
check_supplies
save_stage 8_split

# PARASITICS
# Extracted after the save, since the extraction drops the router's patches
# from the open database.
extract_layout $build_dir/8_split.spef
utl::info FLW 810 "extracted after the splits: [slack_summary]"
set slew_after [llength [slew_violator_pins $build_dir/reports/8_split_slew_after.rpt]]
report_stage 8_split
set handle [open $build_dir/reports/8_split.summary a]
puts $handle "split_buffers [llength $buffers]"
puts $handle "router_violations $violations"
puts $handle "slew_violations $slew_after"
close $handle
