# SPLITS ON THE ROUTED PATH
# After a post-route ECO some new nets come out of the incremental global
# route far longer than the distance between their cells: on
# partition-route-21 the net behind the worst setup path ran 483 um between
# cells 100 um apart, round a congested channel mouth, with 1.43 ns of slew
# at its load. repair_design cannot see this, since it buffers by the
# placement's Steiner estimate. Here the routed wire of a net with a load
# over its slew limit is decoded from the database, the path from the driver
# to that load is walked, and buffers go in at even steps along that path.
# Each buffer drives only the loads that lie behind its point on the wire,
# so the other branches of a net with several loads keep their driver (a
# split at the middle of a reset fanout net that moved every load onto the
# new buffer cost 67 ps of setup in the partition-route-21-split trial).

# The segments of a net's routed wire, each {x0 y0 x1 y1}, in database
# units; vias join segments at their shared points, so layers are dropped.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        lassign $last lx ly
        if {$lx != $x || $ly != $y} {
          lappend segments [list $lx $ly $x $y]
        }
      }
      set last [list $x $y]
    }
  }
  return $segments
}

# The graph of a wire: node "x y" to a list of {neighbour length}. A
# segment is cut at every segment end that lies on it, so that a branch
# that leaves the middle of a segment is joined to it.
proc wire_graph {segments} {
  set ends [dict create]
  foreach s $segments {
    lassign $s x0 y0 x1 y1
    dict set ends "$x0 $y0" 1
    dict set ends "$x1 $y1" 1
  }
  set graph [dict create]
  foreach s $segments {
    lassign $s x0 y0 x1 y1
    set points [list [list $x0 $y0]]
    foreach key [dict keys $ends] {
      lassign $key x y
      if {($x == $x0 && $x == $x1 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y == $y0 && $y == $y1 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend points [list $x $y]
      }
    }
    lappend points [list $x1 $y1]
    # Order the points along the segment (axis-parallel, or a single step).
    set points [lsort -unique -command [list wire_order $x0 $y0] $points]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i-1] ax ay
      lassign [lindex $points $i] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      dict lappend graph "$ax $ay" [list "$bx $by" $length]
      dict lappend graph "$bx $by" [list "$ax $ay" $length]
    }
  }
  return $graph
}

proc wire_order {x0 y0 a b} {
  lassign $a ax ay
  lassign $b bx by
  set da [expr {abs($ax - $x0) + abs($ay - $y0)}]
  set db [expr {abs($bx - $x0) + abs($by - $y0)}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

# The node of the graph nearest to a point.
proc wire_nearest {graph x y} {
  set best {}
  set best_distance {}
  foreach key [dict keys $graph] {
    lassign $key kx ky
    set distance [expr {abs($kx - $x) + abs($ky - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Shortest distances and parents from a root node over the graph.
proc wire_tree {graph root} {
  set distance [dict create $root 0]
  set parent [dict create $root {}]
  set open [list [list 0 $root]]
  while {[llength $open]} {
    set open [lsort -integer -index 0 $open]
    lassign [lindex $open 0] d node
    set open [lrange $open 1 end]
    if {$d > [dict get $distance $node]} continue
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set nd [expr {$d + $length}]
      if {![dict exists $distance $next] || $nd < [dict get $distance $next]} {
        dict set distance $next $nd
        dict set parent $next $node
        lappend open [list $nd $next]
      }
    }
  }
  return [list $distance $parent]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The STA pin of an ITerm.
proc sta_pin {iterm} {
  # The database keeps the netlist's escapes in its names.
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    utl::error FLW 843 "no single timing pin for $name"
  }
  return $pin
}

# Plans the splits of one net for the load target (an ITerm): returns the
# routed length of the whole wire, the path length to the target, and a
# list of {x y loads} from the driver outwards, loads being the ITerms
# behind the point. step is the longest run of wire left to one driver.
proc plan_route_split {net target step} {
  set segments [wire_segments $net]
  if {![llength $segments]} {
    return {}
  }
  set total 0
  foreach s $segments {
    lassign $s x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    return {}
  }
  set graph [wire_graph $segments]
  # Pins are reached within a cell's height of a wire node, or not at all.
  set reach [expr {[ord::microns_to_dbu 0.6]}]
  lassign [pin_point $driver] x y
  lassign [wire_nearest $graph $x $y] root offset
  if {$offset > $reach} {
    return {}
  }
  lassign [wire_tree $graph $root] distance parent
  set load_nodes [dict create]
  foreach iterm $loads {
    lassign [pin_point $iterm] x y
    lassign [wire_nearest $graph $x $y] node offset
    if {$offset > $reach || ![dict exists $distance $node]} {
      return {}
    }
    dict set load_nodes $iterm $node
  }
  # The path from the driver to the target, driver first.
  set path {}
  set node [dict get $load_nodes $target]
  while {$node ne ""} {
    set path [linsert $path 0 $node]
    set node [dict get $parent $node]
  }
  set length [dict get $distance [lindex $path end]]
  set count [expr {int(ceil(double($length) / $step)) - 1}]
  if {$count < 1} {
    return [list $total $length {}]
  }
  set spacing [expr {double($length) / ($count + 1)}]
  set splits {}
  set index 1
  for {set k 1} {$k <= $count} {incr k} {
    set at [expr {$k * $spacing}]
    while {[dict get $distance [lindex $path $index]] < $at} {
      incr index
    }
    set child [lindex $path $index]
    set upper [lindex $path $index-1]
    lassign $upper ux uy
    lassign $child cx cy
    set du [dict get $distance $upper]
    set dc [dict get $distance $child]
    set f [expr {$dc > $du ? ($at - $du) / double($dc - $du) : 0.0}]
    set px [expr {round($ux + $f * ($cx - $ux))}]
    set py [expr {round($uy + $f * ($cy - $uy))}]
    # The loads behind the point are those whose path passes the child node.
    set behind {}
    dict for {iterm load_node} $load_nodes {
      set n $load_node
      while {$n ne ""} {
        if {$n eq $child} {
          lappend behind $iterm
          break
        }
        set n [dict get $parent $n]
      }
    }
    lappend splits [list $px $py $behind]
  }
  return [list $total $length $splits]
}

# Splits the nets of the loads over their slew limit whose routed path from
# the driver is longer than step_um, and returns the new buffers. Every net
# is planned on its wire as routed, before any buffer goes in, for the load
# over the limit that lies farthest along the wire.
proc split_long_routes {report step_um buffer_cell prefix} {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu $step_um]
  set plans [dict create]
  set unplanned 0
  foreach name [slew_violator_pins $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::error FLW 844 "no single timing pin for $name in $report"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set plan [plan_route_split $net $iterm $step]
    if {![llength $plan]} {
      utl::warn FLW 841 "no routed path found on [$net getName] to $name; not split"
      incr unplanned
      continue
    }
    set key [$net getName]
    if {![dict exists $plans $key] || [lindex $plan 1] > [lindex [dict get $plans $key] 3]} {
      dict set plans $key [list $net $name {*}$plan [expr {[llength [$net getITerms]] - 1}]]
    }
  }
  set buffers {}
  dict for {key entry} $plans {
    lassign $entry net name total length splits fanout
    if {![llength $splits]} continue
    foreach split $splits {
      lassign $split x y behind
      set index [llength $buffers]
      set pins [lmap load $behind { sta_pin $load }]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
      # The buffer may be renamed apart; it drives the loads that it took.
      set buffer [[[[lindex $behind 0] getNet] getFirstOutput] getInst]
      if {![string match ${prefix}_* [$buffer getName]]} {
        utl::error FLW 847 "the loads behind the split of [$net getName] are not on a new buffer"
      }
      lappend buffers $buffer
    }
    utl::info FLW 840 [format "split %s (%.0f um of wire, %.0f um to %s, %d of %d loads behind the first step) with %d buffers" \
      $key [ord::dbu_to_microns $total] [ord::dbu_to_microns $length] $name \
      [llength [lindex $splits 0 2]] $fanout [llength $splits]]
  }
  utl::info FLW 842 "[llength $buffers] buffers on the nets of [dict size $plans] planned; $unplanned nets without a path to their load"
  return $buffers
}

# SPLITS OF NETS IN SHORTS
# A net that the previous reroute left in a short keeps its guides through
# an incremental global route, and the reroute on those guides can end in
# the same short: on partition-route-27 the ECO stage's reroute and then the
# split stage's both left net1891 shorted on M4 to a data macro and its
# supply pin, where the net climbs from its channel onto an M5 track over
# the macro's edge just below the column top. Each such net gets one buffer
# at the middle of its routed path to its farthest load, so that the global
# router plans both halves afresh. Returns the new buffers.
proc split_marker_nets {report buffer_cell prefix} {
  set block [ord::get_db_block]
  if {![file readable $report]} {
    utl::error FLW 848 "router report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  set short 0
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set short [expr {[string trim $type] eq "Short"}]
    } elseif {$short && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set name [string map {\\[ [ \\] ]} $name]
          if {$name ni $names} {
            lappend names $name
          }
        }
      }
    }
  }
  set buffers {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    # The farthest load along the routed wire.
    set target {}
    set farthest -1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set plan [plan_route_split $net $iterm [expr {1 << 40}]]
      if {[llength $plan] && [lindex $plan 1] > $farthest} {
        set farthest [lindex $plan 1]
        set target $iterm
      }
    }
    if {$target eq ""} {
      utl::warn FLW 849 "no routed path found on $name; not split"
      continue
    }
    set plan [plan_route_split $net $target [expr {$farthest / 2 + 1}]]
    lassign $plan total length splits
    if {![llength $splits]} continue
    lassign [lindex $splits 0] x y behind
    set index [llength $buffers]
    set pins [lmap load $behind { sta_pin $load }]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
    set buffer [[[[lindex $behind 0] getNet] getFirstOutput] getInst]
    if {![string match ${prefix}_* [$buffer getName]]} {
      utl::error FLW 847 "the loads behind the split of $name are not on a new buffer"
    }
    lappend buffers $buffer
    utl::info FLW 846 [format "split %s, left in a short, at the middle of its %.0f um path to %s (%.1f, %.1f)" \
      $name [ord::dbu_to_microns $length] [[$target getInst] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  utl::info FLW 845 "[llength $buffers] buffers on the [llength $names] nets in shorts of $report"
  return $buffers
}
