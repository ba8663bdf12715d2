source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/extract.tcl
source flow/lib/vt_swap.tcl
add_partition_views

# SETUP BY THRESHOLD-VOLTAGE SWAPS
# As in the partition (runs/partition_eco.rst): each RVT cell on a path
# within the margin of failing setup becomes its LVT twin, unless a hold path
# through it keeps less than the guard, and LVT cells on paths that still
# fail become SLVT. The twins share their LEF geometry, so no wire moves, and
# the ECO stage's parasitics hold. On top-route-5, LVT alone left the egress
# merge at -0.023 ns.
set corners {ss ff tt}
lappend vts L SL
open_stage 8_eco 1
foreach vt {L SL} {
  read_lef -library [lindex [cell_lefs $vt] 0]
}
set_propagated_clock [all_clocks]
set ::extracted_spef $build_dir/8_eco.spef
restore_parasitics
utl::info FLW 810 "before the swaps: [slack_summary]"

set eco_setup_margin 5.0
set eco_hold_guard 25.0
set eco_rounds 8
set swapped [swap_failing_paths L $eco_setup_margin $eco_hold_guard $eco_rounds]
incr swapped [swap_failing_paths SL $eco_setup_margin $eco_hold_guard $eco_rounds L]

# SLEW
# As in the partition: the ECO's full reroute leaves some nets longer than
# the route that its repair saw (120 slew misses after top-route-7's ECO).
# Their drivers go to LVT, and those still failing to SLVT, under the same
# hold guard. At the top most such drivers are registers, which stay (the
# arbiter's FIFO flops driving logic and the next flop's scan input): on
# top-route-7's ECO layout 109 misses were left after the setup and slew
# swaps, with 5 cells swapped for slew (a trial of this stage, setup and
# hold unchanged by the slew swaps).
set slew_report $build_dir/reports/8_vt_slew.rpt
set slew_swapped [swap_slew_drivers L $eco_hold_guard 4 $slew_report]
incr slew_swapped [swap_slew_drivers SL $eco_hold_guard 4 $slew_report L]
incr swapped $slew_swapped

# GATES
global_connect
check_supplies
report_stage 8_vt
report_functional_timing 8_vt
set handle [open $build_dir/reports/8_vt.summary a]
puts $handle "swapped_cells $swapped"
puts $handle "slew_swapped_cells $slew_swapped"
puts $handle "slew_violations [llength [slew_violator_pins $slew_report]]"
close $handle
save_stage 8_vt
