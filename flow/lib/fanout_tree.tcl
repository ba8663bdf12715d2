# FANOUT TREES
# A net with many loads becomes a chain of buffers under repair_design (the
# scan enable reached 3.5 ns that way), so such nets are built here as trees
# by recursive bisection of their loads' positions, before that repair. Each
# level puts at most fanout_limit loads under one buffer at their centre, and
# detailed placement legalizes the buffers. Splits prefer the x axis, so that
# the loads of one macro channel stay together.
set fanout_limit 16
set fanout_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R}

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
  set index [expr {4 * $x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# Rebuilds the buffering of root_net as a tree and returns its depth. Buffers
# already on the net are collected with the loads behind them and removed.
proc build_fanout_tree {root_net prefix} {
  global fanout_limit fanout_buffers
  set block [ord::get_db_block]
  set loads {}
  set old_buffers {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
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
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  set level 0
  while {[llength $loads] > 1} {
    set master_name [lindex $fanout_buffers [expr {min($level, [llength $fanout_buffers] - 1)}]]
    set master [[ord::get_db] findMaster $master_name]
    set next {}
    set group_index 0
    foreach group [bisect $loads $fanout_limit] {
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name ${prefix}_l${level}_$group_index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root_net
      lappend next [list [$buffer findITerm A] $x $y]
      incr group_index
    }
    set loads $next
    incr level
  }
  if {[llength $loads] == 1} {
    set iterm [lindex $loads 0 0]
    if {[$iterm getNet] ne $root_net} {
      $iterm connect $root_net
    }
  }
  return [list [llength $old_buffers] $level]
}
