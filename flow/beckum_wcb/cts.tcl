source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
add_partition_views

open_stage 5_dpl
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# CLOCK SINKS
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}

# CLOCK TRUNK
# The trunk is a binary tree along the spine band whose leaves stand above
# the partitions' clock pins. Each node lies midway between the pins of its
# two halves, so every path from the clock pin to a leaf has the same length
# and the same number of repeaters, one about every half partition pitch.
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_R]
set trunk_stage [expr {125.0 * $dbu}]
set partition_top 0
foreach iterm $partition_pins {
  set partition_top [expr {max($partition_top, [[[$iterm getInst] getBBox] yMax])}]
}
set trunk_y [expr {($partition_top + [$core yMax]) / 2}]

proc trunk_node {name input from_x xs} {
  global leaves trunk_cell trunk_stage trunk_y
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set stages [expr {max(1, round(abs($x - $from_x) / double($trunk_stage)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [clock_buffer ${name}_$stage $trunk_cell \
      [expr {$from_x + ($x - $from_x) * $stage / $stages}] $trunk_y $net]
  }
  if {[llength $xs] == 1} {
    lappend leaves [list $x $net]
    return
  }
  set half [expr {[llength $xs] / 2}]
  trunk_node ${name}w $net $x [lrange $xs 0 [expr {$half - 1}]]
  trunk_node ${name}e $net $x [lrange $xs $half end]
}

set leaves {}
set xs [lsort -integer [lmap iterm $partition_pins { pin_x $iterm }]]
trunk_node clk_trunk_ $clock_net [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] $xs
set leaves [lsort -integer -index 0 $leaves]

proc nearest_leaf {x} {
  global leaves
  set best 0
  for {set leaf 1} {$leaf < [llength $leaves]} {incr leaf} {
    if {abs([lindex $leaves $leaf 0] - $x) < abs([lindex $leaves $best 0] - $x)} {
      set best $leaf
    }
  }
  return [lindex $leaves $best]
}

# TAPS
# Each partition's clock pin hangs straight from the leaf above it. Each
# group of registers hangs from the nearest leaf through a tap buffer of its
# own, which stands at the leaf and where its delay is added later. Registers
# form one group until they stand more than the gap below apart along the
# strip.
set tap_cell [$db findMaster BUFx12f_ASAP7_75t_R]
set tap_y [expr {$partition_top + 2 * $row_halo * $dbu}]
set group_gap [expr {20.0 * $dbu}]
set taps {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [nearest_leaf [pin_x $iterm]] leaf_x leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
  lappend taps [list $name partition [list [sta::find_pin $name/[[$iterm getMTerm] getName]]]]
}

set groups {}
set group {}
foreach entry [lsort -integer -index 0 [lmap iterm $register_pins { list [pin_x $iterm] $iterm }]] {
  lassign $entry x iterm
  if {[llength $group] && $x - $last_x > $group_gap} {
    lappend groups $group
    set group {}
  }
  lappend group $iterm
  set last_x $x
}
lappend groups $group

# One tree over an end zone's 2,000 to 3,300 registers spread them over about
# 30 ps. A group of more than 1,000 is cut into four bands of equal count
# across the strip's height, each with a tap and a tree of its own.
set bands 4
set cut {}
foreach group $groups {
  if {[llength $group] <= 1000} {
    lappend cut $group
    continue
  }
  set ordered [lsort -integer -index 0 [lmap iterm $group { list [lindex [[$iterm getInst] getLocation] 1] $iterm }]]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {[llength $ordered] * $band / $bands}]
    set last [expr {[llength $ordered] * ($band + 1) / $bands - 1}]
    lappend cut [lmap entry [lrange $ordered $first $last] { lindex $entry 1 }]
  }
}
set groups $cut

set register_nets {}
set halfway_taps 0
foreach group $groups {
  set x [expr {([pin_x [lindex $group 0]] + [pin_x [lindex $group end]]) / 2}]
  set name clk_tap_regs_[expr {[llength $taps] - [llength $partition_pins]}]
  lassign [nearest_leaf $x] leaf_x leaf_net
  # A lone register (a reset zone's copy, set out by the floorplan) can
  # stand up to 120 um from its leaf, and its tap's wire then broke the
  # clock slew limit (117 ps at TT in top-signoff-3): its tap stands
  # halfway, so that the leaf's strong driver takes half the wire.
  set tap_x $leaf_x
  if {[llength $group] == 1 && abs($x - $leaf_x) >= 40 * $dbu} {
    set tap_x [expr {($leaf_x + $x) / 2}]
    incr halfway_taps
  }
  set net [clock_buffer $name $tap_cell $tap_x $tap_y $leaf_net]
  set sinks {}
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
    lappend sinks [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lappend taps [list $name registers $sinks]
  if {[llength $group] > 1} {
    lappend register_nets $name
  }
}
utl::info FLW 441 "clock trunk with [llength $leaves] leaves for [llength $partition_pins] partitions and [llength $groups] register groups"
utl::info FLW 443 "$halfway_taps taps of lone registers stand halfway to their register"

# The tree builder clones a tap buffer whose registers lie apart unless the
# buffer is fixed, so the trunk and the taps are legalized and then fixed.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# REGISTER TREES
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $register_nets \
  -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION INSERTION
# The partition's registers are clocked later than its clock pin by the
# mean of its view's clock tree path arcs.
proc partition_insertion {corner} {
  global partition_views partition_master corner_tag
  set view $partition_views/${partition_master}_$corner_tag($corner).lib
  set handle [open $view]
  set text [read $handle]
  close $handle
  set arcs [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $text]
  if {[llength $arcs] != 6} {
    utl::error FLW 442 "$view has [expr {[llength $arcs] / 3}] clock tree path arcs, not 2"
  }
  set sum 0.0
  foreach {match rise fall} $arcs {
    set sum [expr {$sum + $rise + $fall}]
  }
  return [expr {$sum / 4}]
}
array set insertion [list ss [partition_insertion ss] ff [partition_insertion ff]]

# BALANCE
# Latencies are compared without the derates, which the constraints set
# again after the tree. The latest arrival is at ss and the earliest at ff.
proc tap_latency {tap side} {
  global insertion
  set sum 0.0
  foreach pin [lindex $tap 2] {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  set latency [expr {$sum / [llength [lindex $tap 2]]}]
  if {[lindex $tap 1] eq "partition"} {
    set latency [expr {$latency + $insertion([expr {$side eq "max" ? "ss" : "ff"}])}]
  }
  return $latency
}

proc add_pads {tap count} {
  global pad_cell pads
  set block [ord::get_db_block]
  set name [lindex $tap 0]
  set input [[$block findInst $name] findITerm A]
  lassign [[$block findInst $name] getLocation] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    set net [clock_buffer ${name}_pad[dict size $pads] $pad_cell $x $y [$input getNet]]
    $input disconnect
    $input connect $net
    dict set pads ${name}_pad[dict size $pads] $name
  }
}

unset_timing_derate
set pad_cell [$db findMaster BUFx4_ASAP7_75t_R]
set pad_delay 32.0
set pads {}
set target [tcl::mathfunc::max {*}[lmap tap $taps { tap_latency $tap max }]]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach tap $taps {
    if {[lindex $tap 1] eq "partition"} continue
    set count [expr {int(floor(($target - [tap_latency $tap max]) / $pad_delay + ($round ? 0.5 : 0.0)))}]
    if {$count > 0} {
      add_pads $tap $count
      incr added $count
    }
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

# TRIM
# The pad step is about 32 ps. The last pad of each tap, and then the one
# before it, takes the cell among a few of different delay that brings the
# tap nearest the target. Each cell is tried on every tap at once.
proc trim_pads {position} {
  global taps pads target db
  set trim_cells {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
  set block [ord::get_db_block]
  set trimmed {}
  foreach tap $taps {
    set names [lsort -dictionary [dict keys [dict filter $pads value [lindex $tap 0]]]]
    if {[llength $names] >= [expr {$position + 1}]} {
      dict set trimmed [lindex $tap 0] [list $tap [$block findInst [lindex $names end-$position]]]
    }
  }
  set errors {}
  foreach cell $trim_cells {
    dict for {name entry} $trimmed {
      [lindex $entry 1] swapMaster [$db findMaster $cell]
    }
    estimate_parasitics -placement
    dict for {name entry} $trimmed {
      dict set errors $name $cell [expr {[tap_latency [lindex $entry 0] max] - $target}]
    }
  }
  dict for {name entry} $trimmed {
    set best [lindex $trim_cells 0]
    dict for {cell error} [dict get $errors $name] {
      if {abs($error) < abs([dict get $errors $name $best])} {
        set best $cell
      }
    }
    [lindex $entry 1] swapMaster [$db findMaster $best]
  }
  estimate_parasitics -placement
}
trim_pads 0
trim_pads 1
detailed_placement
estimate_parasitics -placement

# Every cell of the tree is fixed now, so that legalizing the repair's
# buffers moves none of them and the balance above holds.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {A Y}} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# CLOCK REPORT
set report [open $build_dir/reports/6_cts_clock.rpt w]
puts $report [format "partition insertion from its views: ss %.1f ps, ff %.1f ps" $insertion(ss) $insertion(ff)]
puts $report [format "balance target at ss: %.1f ps, %d pads" $target [dict size $pads]]
puts $report ""
puts $report [format "%-32s %-10s %6s %5s %9s %9s %9s" tap kind sinks pads "ss (ps)" "ff (ps)" "ss error"]
foreach tap $taps {
  set ss [tap_latency $tap max]
  puts $report [format "%-32s %-10s %6d %5d %9.1f %9.1f %9.1f" [string map {\\ ""} [lindex $tap 0]] [lindex $tap 1] \
    [llength [lindex $tap 2]] [dict size [dict filter $pads value [lindex $tap 0]]] \
    $ss [tap_latency $tap min] [expr {$ss - $target}]]
}
puts $report ""
puts $report "Partition rows give the clock pin's arrival plus the insertion. Latencies are without derates."
close $report

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# BOUNDARY PATHS
# The worst paths into and out of the partitions, in the functional mode.
proc report_boundary_paths {label} {
  global build_dir partition_master
  set cells [get_cells -filter "ref_name == $partition_master" *]
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set_case_analysis 0 [get_ports scan_en]
  utl::redirectFileAppendBegin $build_dir/reports/6_cts_clock.rpt
  utl::report "\n== into the partitions, $label"
  report_checks -path_delay max -scenes ss -to $inputs -digits 1
  report_checks -path_delay min -scenes ff -to $inputs -digits 1
  utl::report "\n== out of the partitions, $label"
  report_checks -path_delay max -scenes ss -through $outputs -digits 1
  report_checks -path_delay min -scenes ff -through $outputs -digits 1
  utl::redirectFileEnd
  unset_case_analysis [get_ports scan_en]
}
report_boundary_paths "before repair"

# REPAIR
# Setup is repaired in the functional mode, as at placement. Hold is
# repaired with scan_en free, so that the shift paths get it too.
set hold_margin 10.0
repair_design -max_wire_length $max_wire_um
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Hold repair takes the two smaller delay cells only. An HB4 that it put on
# out_ready, whose short and long paths share the port's net, added 159 ps
# at ss to a path that had about 50 ps of setup slack.
set_dont_use {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin

# A second setup pass keeps the hold buffers and takes back part of what
# they cost the port paths (from -64 to -60 ps).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# GATES
estimate_parasitics -placement
global_connect
check_constrained
check_macro_placement
check_supplies

report_boundary_paths "after repair"
report_stage 6_cts
save_stage 6_cts
report_functional_timing 6_cts
