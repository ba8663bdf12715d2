source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/extract.tcl
source flow/lib/vt_swap.tcl

# SETUP BY THRESHOLD-VOLTAGE SWAPS
# The partition-route-16 trials (runs/partition_eco.rst) chose swaps over
# new cells for setup after the route: each RVT cell on a path within the
# margin of failing setup becomes its LVT twin, unless a hold path through it
# keeps less than the guard, and LVT cells on paths that still fail become
# SLVT. The twins share their LEF geometry, so no wire moves and the ECO
# stage's parasitics hold.
set corners {ss ff tt}
open_stage 8_split 1
foreach vt {L SL} {
  read_lef -library [lindex [cell_lefs $vt] 0]
}
set_propagated_clock [all_clocks]
set ::extracted_spef $build_dir/8_split.spef
restore_parasitics
utl::info FLW 810 "before the swaps: [slack_summary]"

# A cell is swapped only if every path through it keeps this much hold
# slack, since the faster cell shortens the hold paths through it too.
set eco_setup_margin 5.0
set eco_hold_guard 25.0
set eco_rounds 8
set swapped [swap_failing_paths L $eco_setup_margin $eco_hold_guard $eco_rounds]
incr swapped [swap_failing_paths SL $eco_setup_margin $eco_hold_guard $eco_rounds L]

# SLEW
# The ECO stage repairs slew on the route stage's parasitics and then routes
# every net again, and the new route leaves some nets longer: 68 slew and
# capacitance misses on partition-route-20's extracted ECO layout, the worst
# a new buffer's net at 1.2 ns. The split stage buffers the long ones along
# their routes; the drivers of the pins still over the limit go to LVT, and
# those still failing to SLVT, under the same hold guard.
set slew_report $build_dir/reports/8_vt_slew.rpt
set slew_swapped [swap_slew_drivers L $eco_hold_guard 4 $slew_report]
incr slew_swapped [swap_slew_drivers SL $eco_hold_guard 4 $slew_report L]
incr swapped $slew_swapped

# The directory tables' clock gates drive their memories' clock pins alone,
# and their outputs stood at up to 0.3977 ns at SS in partition-signoff-12
# (ICGx1 into about 28 fF, a slew that its LVT twin brings to about 0.32 ns
# and its SLVT twin to about 0.28 ns by the SS tables); they go to LVT, and
# those still over the limit to SLVT, one gate at a time under the guards of
# swap_clock_gate_slew.
set gate_swapped [swap_clock_gate_slew L $eco_setup_margin $eco_hold_guard $slew_report]
incr gate_swapped [swap_clock_gate_slew SL $eco_setup_margin $eco_hold_guard $slew_report L]
incr swapped $gate_swapped

# GATES
global_connect
check_supplies
report_stage 8_vt
set handle [open $build_dir/reports/8_vt.summary a]
puts $handle "swapped_cells $swapped"
puts $handle "slew_swapped_cells $slew_swapped"
puts $handle "clock_gate_swapped_cells $gate_swapped"
puts $handle "slew_violations [llength [slew_violator_pins $slew_report]]"
close $handle
save_stage 8_vt
