set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 401 "no port $name"
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    utl::error FLW 402 "port $name is not placed"
  }
  return [centre [[lindex $bpins 0] getBBox]]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 403 "[$inst getName] is already on a chain"
  }
  lappend flops [list $inst {*}[centre [$inst getBBox]]]
}
set total [llength $flops]
if {$total < 2 * $scan_chains} {
  utl::error FLW 404 "$total scan flops are too few for $scan_chains chains"
}

# CHAIN ENDS
# Each chain starts at the free flop nearest its scan_in pin and ends at the
# free flop nearest its scan_out pin, so the port paths stay short.
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach {port ends} {scan_in heads scan_out tails} {
    set pin [port_centre $block "$port\[$chain\]"]
    set best 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[distance [lrange [lindex $flops $index] 1 2] $pin] < [distance [lrange [lindex $flops $best] 1 2] $pin]} {
        set best $index
      }
    }
    dict set $ends $chain [lindex $flops $best 0]
    set flops [lreplace $flops $best $best]
  }
}

# ORDER BY LOCATION
# The other flops fall into one strip per chain, west to east, of equal
# count. A chain runs down the west half of its strip and back up the east
# half, in 5 um bands with alternating direction, so it leaves and returns
# at the north edge.
proc serpentine {flops descending} {
  set band 5000
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# A caller whose floorplan has regions that no wire crosses between (the
# partition's macro channels) defines scan_region, which names the region
# of a point, or "" for open ground. The strip's flops in open ground come
# first, and then those of each region in turn, down its west half and up
# its east half, so the chain leaves and enters every region at its north
# end.
proc down_and_up {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] [serpentine [lrange $flops $half end] 0]]
}

proc strip_order {strip} {
  if {[info procs scan_region] eq ""} {
    return [down_and_up $strip]
  }
  set groups [dict create]
  foreach flop $strip {
    lassign $flop inst x y
    dict lappend groups [scan_region $x $y] $flop
  }
  set order {}
  if {[dict exists $groups ""]} {
    set order [down_and_up [dict get $groups ""]]
  }
  foreach region [lsort -integer [lsearch -all -inline -not [dict keys $groups] ""]] {
    lappend order {*}[down_and_up [dict get $groups $region]]
  }
  return $order
}

set flops [lsort -integer -index 1 $flops]
set remaining [llength $flops]
set start 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {($remaining * ($chain + 1)) / $scan_chains - ($remaining * $chain) / $scan_chains}]
  set strip [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count
  set chain_flops [concat [list [dict get $heads $chain]] [strip_order $strip] [list [dict get $tails $chain]]]

  # STITCH
  # SDFH has only QN, so every link inverts the shifted data.
  set scan_input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$scan_input_net eq "NULL"} {
    set scan_input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $scan_input_net
  }
  set previous_net $scan_input_net
  foreach inst $chain_flops {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst QN]
  }

  # The RTL ties scan_out low. The port moves to the last flop's output and
  # the tie cell goes when nothing else reads it.
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous_net
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set readers 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {!$readers} {
      set drivers [lmap iterm [$old_net getITerms] { $iterm getInst }]
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
    }
  }
  lappend lengths [llength $chain_flops]
}

utl::info FLW 405 "$total scan flops on $scan_chains chains of [join $lengths {, }]"
