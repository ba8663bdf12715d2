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
# round the channels' congested mouths: on partition-route-21 the ECO's
# extraction read 141 pins over the slew limit, the worst at 1.43 ns behind
# 483 um of wire between cells 100 um apart, and that net carried the worst
# setup path. Here each such net gets buffers along its routed path (see
# flow/lib/route_split.tcl), only the nets on the new cells are routed
# again, and every other wire stays as the ECO stage left it. In the
# partition-route-21-split trial (runs/partition_eco_fix_trial.rst) a
# buffer half way along 82 such nets took the misses from 89 to 41, with
# 28 router markers, and the rest of the wires kept their routes.
set corners {ss ff tt}
open_stage 8_eco 1
set_propagated_clock [all_clocks]
set ::extracted_spef $build_dir/8_eco.spef
restore_parasitics
utl::info FLW 810 "before the splits: [slack_summary]"

# The longest run of routed wire that a split leaves to one driver.
set split_step_um 120
set split_buffer BUFx4_ASAP7_75t_R

# INCREMENTAL ROUTE
# The global route stage's layer adjustments, as in the ECO stage.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set placed [eco_begin]
set buffers [split_long_routes $build_dir/reports/8_split_slew_before.rpt $split_step_um $split_buffer route_split]

set changed [eco_legalize $placed]

# The nets that the ECO stage's router left markers on lose their wires
# too, so that the detailed router lays them afresh on their guides: 32 of
# partition-signoff-7's 47 routing markers were clock leaf wires
# (clknet_leaf_1_clk, clknet_leaf_2_clk) laid on M4 along the data macros'
# edges at y = 108 to 113 um, inside the macros' M4 blockage and over their
# supply pins, where the guides run along the macros' edge (on
# clknet_leaf_1_clk, one M4 guide from x = 165 to 205 um at y = 112.3 to
# 112.9 um).
set marked [marker_nets $build_dir/reports/8_eco_drc.rpt]
utl::info FLW 846 "[llength $marked] nets with the ECO stage's router markers"
set violations [eco_reroute_changed $changed $marked 6 8 $build_dir/reports/8_split_drc.rpt -congestion_iterations 5 -allow_congestion]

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
