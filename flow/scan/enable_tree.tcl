# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate. Left to repair_design it
# becomes a chain of about forty buffers (3.5 ns at SS), so it is built here
# as a tree by recursive bisection of the sinks' positions, before the repair
# that would chain it. Each level groups at most scan_enable_fanout loads
# under one buffer at their centre, and detailed placement legalizes them.
set scan_enable_fanout 16
set scan_enable_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R}

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {object x y} at the median of its wider spread until
# every group holds at most limit items.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# LOADS
# Placement may already have buffered the net. Its buffers are collected
# with the loads behind them and taken out.
set loads {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master_name]} {
      utl::error FLW 231 "the scan enable net passes an inverter, [$inst getName]"
    } else {
      lassign [iterm_location $iterm] x y
      lappend loads [list $iterm $x $y]
    }
  }
}
foreach item $loads {
  [lindex $item 0] disconnect
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
set load_count [llength $loads]

# LEVELS
set level 0
while {[llength $loads] > 1} {
  set master_name [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
  set master [[ord::get_db] findMaster $master_name]
  set next {}
  set group_index 0
  foreach group [bisect $loads $scan_enable_fanout] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name scan_enable_l${level}_$group_index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    foreach item $group {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  set loads $next
  incr level
}
utl::info FLW 230 "scan enable tree: $load_count loads under $level levels of buffers, [llength $old_buffers] placement buffers removed"
