source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/extract.tcl
source flow/lib/eco.tcl

# POST-ROUTE ECO
# Sign-off on partition-route-19 (partition-signoff-4) failed slew on 226
# pins, mostly long channel branch nets, and found the 8 scan_out ports
# driven straight from a chain's last flop. This stage adds cells for those
# on the routed layout, with the route stage's parasitics, repairs hold with
# them, and routes the partition again. The typical corner is loaded as
# well, since sign-off judges hold there too. Setup follows in the swap stage.
set corners {ss ff tt}
open_stage 8_drt 1
set_propagated_clock [all_clocks]
set ::extracted_spef $build_dir/8_drt.spef
restore_parasitics
set block [ord::get_db_block]
utl::info FLW 810 "before the ECO: [slack_summary]"
utl::info FLW 813 "before the ECO: [eco_electrical_violations $build_dir/reports/8_eco_electrical_before.rpt] slew and capacitance violations"

# INCREMENTAL ROUTE
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set placed [eco_begin]

# ELECTRICAL REPAIR
# The delay cells are no repair buffers. The nets that repair_design splits
# have no parasitics in this session (EST-0027), so it sees no wire on them,
# and in partition-route-20's first ECO it put HB1xp67 cells on long nets
# (wire8902 and wire8999 on the worst path): slew reached 1.2 ns and setup
# -0.567 ns at SS on the extracted layout.
set_dont_use $hold_cells
repair_design -slew_margin 10 -cap_margin 10

# OUTPUT PORT BUFFERS
# Sign-off wants a buffer between a register and its output port.
set core [$block getCoreArea]
set port_buffers 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$driver eq "" || [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} continue
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min([$core yMax], ([$box yMin] + [$box yMax]) / 2)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name output_buffer_$port_buffers -net_name output_buffer_${port_buffers}_net
  incr port_buffers
}
utl::info FLW 815 "$port_buffers output ports buffered"

# HOLD
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 8.0
utl::info FLW 817 "after the edits, on the route's parasitics and estimates for new wires: [slack_summary]"

# PLACE AND ROUTE THE CHANGES
# The detailed route runs at the stage's thread count. It gets twelve passes,
# not the route stage's six: on partition-route-19 the last passes still cut
# the markers by a third each (1,762, 891, 612), nearly all of them in the
# crowded spot over the first channel's mouth, and a pass over a few hundred
# markers reworks only their neighbourhood.
set changed [eco_legalize $placed]
set violations [eco_reroute $changed $threads 12 $build_dir/reports/8_eco_drc.rpt -congestion_iterations 5 -allow_congestion]

# GATES
if {$violations} {
  utl::warn FLW 801 "detailed routing left $violations violations, listed in $build_dir/reports/8_eco_drc.rpt"
}
global_connect
check_supplies
save_stage 8_eco

# PARASITICS
# Extracted after the save, since the extraction drops the router's patches
# from the open database.
extract_layout $build_dir/8_eco.spef
utl::info FLW 810 "extracted after the ECO: [slack_summary]"
utl::info FLW 813 "after the ECO: [eco_electrical_violations $build_dir/reports/8_eco_electrical_after.rpt] slew and capacitance violations"
report_stage 8_eco
set handle [open $build_dir/reports/8_eco.summary a]
puts $handle "router_violations $violations"
close $handle
