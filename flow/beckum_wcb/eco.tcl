source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/extract.tcl
source flow/lib/eco.tcl
add_partition_views

# POST-ROUTE ECO
# Sign-off on top-route-5 (top-signoff-3) failed slew on 1,327 pins, on nets
# that repair had cut at 200 um on the placement estimate and that the router
# then laid on M2 and M3; hold at FF on the reset port and at TT on top scan
# links; clock slew on reset zone registers that hung alone from a tap 120 um
# away (the tree stage now sets such taps halfway); and 19 input ports that
# meet logic. This stage adds cells for those on the routed layout, with the
# route stage's parasitics, and routes the top again. The typical corner is loaded as well, since
# sign-off judges hold there too. Setup follows in the swap stage.
set corners {ss ff tt}
open_stage 8_drt 1
set_propagated_clock [all_clocks]
set ::extracted_spef $build_dir/8_drt.spef
restore_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 810 "before the ECO: [slack_summary]"
utl::info FLW 813 "before the ECO: [eco_electrical_violations $build_dir/reports/8_eco_electrical_before.rpt] slew and capacitance violations"

# SPINE STRAP ENDS OVER THE PARTITIONS' PIN ROW
# The partitions' pins stand on M5 along their north edge. The spine's VSS
# straps reach down past the first spine row to the M8 stripe that straddles
# that edge, and their stacks onto it put M6 and M7 pads 0.1 um above the
# pins, some straight over a pin: the detailed router's last markers and
# LVS's short stood there. Each such strap is cut back to its first rail via
# (about 1 um above the edge) and its stack onto that stripe is removed; the
# strap keeps its stacks onto the VSS stripes higher in the band. This runs
# before the incremental global route starts, so that both routers see the
# new shapes. Returns the number of straps cut back.
proc trim_strap_ends_over_partitions {reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set cut 0
  set removed 0
  set edits {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set boxes [$swire getWires]
      foreach strap $boxes {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M5"} continue
        if {[$strap getWireShapeType] ne "STRIPE"} continue
        set x0 [$strap xMin]; set x1 [$strap xMax]; set y0 [$strap yMin]; set y1 [$strap yMax]
        set edge ""
        foreach e $edges {
          lassign $e ex0 ex1 ey
          if {$x0 >= $ex0 && $x1 <= $ex1 && $y0 >= $ey && $y0 < $ey + $reach} { set edge $ey }
        }
        if {$edge eq ""} continue
        # The strap's lowest via down to M4 is its first rail connection.
        set first ""
        foreach b $boxes {
          if {![$b isVia] || [$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMin] < $y0 || [$b yMax] > $y1} continue
          set via [$b getBlockVia]
          if {$via eq "NULL"} { set via [$b getTechVia] }
          if {[[$via getBottomLayer] getName] ne "M4"} continue
          if {$first eq "" || [$b yMin] < $first} { set first [$b yMin] }
        }
        if {$first eq "" || $first <= $y0} continue
        set doomed {}
        foreach b $boxes {
          if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMin] < $edge || [$b yMax] > $first} continue
          if {$b eq $strap} continue
          if {![$b isVia] && [[$b getTechLayer] getName] ni {M6 M7}} continue
          lappend doomed $b
        }
        lappend edits [list $swire $strap $first $doomed]
      }
    }
  }
  # Shapes are removed only after every strap has been read, since the box
  # lists read above would otherwise hold removed shapes.
  foreach edit $edits {
    lassign $edit swire strap first doomed
    foreach b $doomed {
      odb::dbSBox_destroy $b
      incr removed
    }
    set layer [$strap getTechLayer]
    set x0 [$strap xMin]; set x1 [$strap xMax]; set y1 [$strap yMax]
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $swire $layer $x0 $first $x1 $y1 STRIPE
    incr cut
  }
  utl::info FLW 818 "$cut spine straps cut back from the partitions' pin row, $removed via and pad shapes removed"
  return $cut
}
trim_strap_ends_over_partitions 1.0

# INCREMENTAL ROUTE
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
set placed [eco_begin]

# ELECTRICAL REPAIR
# The delay cells are no repair buffers. The nets that repair_design splits
# have no parasitics in this session (EST-0027), so it sees no wire on them,
# and in partition-route-20's first ECO it put HB1xp67 cells on long nets
# (wire8902 and wire8999 on the worst path): slew reached 1.2 ns and setup
# -0.567 ns at SS on the extracted layout.
set_dont_use $hold_cells
repair_design -max_wire_length $max_wire_um -slew_margin 10 -cap_margin 10

# INPUT PORT BUFFERS
# Sign-off wants a buffer between each input port and its logic.
set core [$block getCoreArea]
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set net [[$block findBTerm $name] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name input_buffer_$port_buffers -net_name input_buffer_${port_buffers}_net
  incr port_buffers
}
utl::info FLW 815 "$port_buffers input ports buffered"

# OUTPUT PORT BUFFERS
# Sign-off also wants a buffer or an inverter between logic and each output
# port. On the current RTL every output port leaves its register or logic
# through an inverter or a buffer, so this should find none to buffer; it
# stays for any port that synthesis drives from a gate.
set output_buffers 0
foreach port [get_ports -filter "direction == output"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set gate 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set gate 1
    }
  }
  if {!$gate} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name output_buffer_$output_buffers -net_name output_buffer_${output_buffers}_net
  incr output_buffers
}
utl::info FLW 819 "$output_buffers output ports buffered"

# HOLD
# As in the clock tree stage, the two larger delay cells stay out. The
# margin covers the change from the route stage's parasitics to the
# rerouted layout's: on top-route-8 this repair read the arbiter's FIFO scan
# links as met with 8 ps, and sign-off missed them by 2.9 ps at FF.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 15.0

# RESET PORT HOLD
# Sign-off counts rst_n's minimum input delay from the earliest clock
# arrival among the port registers, and rst_port_reg is clocked later than
# that: on top-route-10 it read rst_n to rst_port_reg/D at -5.1 ps at FF
# (top-signoff-8), where this repair had kept its margin. One more delay
# cell (about 21 ps at FF) goes before the register; the path's setup slack
# at SS was 0.46 ns.
insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins rst_port_reg/D] \
  -buffer_name rst_port_hold -net_name rst_port_hold_net
utl::info FLW 817 "after the edits, on the route's parasitics and estimates for new wires: [slack_summary]"

# PLACE AND ROUTE THE CHANGES
# The detailed route runs at the stage's thread count and gets twelve passes, as the
# partition's reroutes do: five passes left 4 markers on top-route-11 (11,858,
# 1,491, 848, 33 and 4), and the final stage writes no database over a marker.
set changed [eco_legalize $placed]
set violations [eco_reroute $changed $threads 12 $build_dir/reports/8_eco_drc.rpt -congestion_iterations 50 -resistance_aware]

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
report_functional_timing 8_eco
set handle [open $build_dir/reports/8_eco.summary a]
puts $handle "router_violations $violations"
close $handle
