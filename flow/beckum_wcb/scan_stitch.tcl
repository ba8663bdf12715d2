set block [ord::get_db_block]

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Removes the buffers and inverters that drive only a net with no reader,
# back along the chain that fed them.
proc remove_dead_repeaters {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    set upstream NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# PARTITIONS
set master [[ord::get_db] findMaster $partition_master]
set found {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend found [list [centre_x [$inst getBBox]] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
set centres [lmap entry [lsort -integer -index 0 $found] { lindex $entry 0 }]

# SEGMENTS
# Chain k runs from scan_in[k] through the top's flops west of partition 0,
# then through each partition in turn with the top's flops between two
# partition centres, and ends at scan_out[k] after the flops east of
# partition 7. Within a segment the flops are dealt to the chains in turn,
# west to east, so every chain crosses its segment once.
set segments [lrepeat [expr {[llength $partitions] + 1}] {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 430 "[$inst getName] is already on a chain"
  }
  set x [centre_x [$inst getBBox]]
  set segment 0
  foreach centre $centres {
    if {$x < $centre} break
    incr segment
  }
  lset segments $segment [concat [lindex $segments $segment] [list [list $x [$inst getName] $inst]]]
}

set lengths [lrepeat $scan_chains 0]
for {set segment 0} {$segment <= [llength $partitions]} {incr segment} {
  set flops [lmap entry [lsort -integer -index 0 [lindex $segments $segment]] { lindex $entry 2 }]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members {}
    for {set index $chain} {$index < [llength $flops]} {incr index $scan_chains} {
      lappend members [lindex $flops $index]
    }
    if {![llength $members]} continue

    # Chain ends of this segment
    set bit "\[$chain\]"
    if {$segment == 0} {
      set source_net [[$block findBTerm scan_in$bit] getNet]
    } else {
      set source_net [[[lindex $partitions [expr {$segment - 1}]] findITerm scan_out$bit] getNet]
    }
    if {$segment == [llength $partitions]} {
      set sink [$block findBTerm scan_out$bit]
    } else {
      set sink [[lindex $partitions $segment] findITerm scan_in$bit]
    }
    if {$source_net eq "NULL"} {
      utl::error FLW 431 "segment $segment of chain $chain has no source net"
    }

    # STITCH
    # SDFH has only QN, so every link inverts the shifted data.
    set old_net [$sink getNet]
    $sink disconnect
    if {$old_net ne "NULL"} {
      # The net left on partition 7 keeps the name of the scan_out port it
      # has just left, and a written netlist would join the two as one net
      # with two drivers. It is renamed to avoid that.
      set old_name [$old_net getName]
      if {[$block findBTerm $old_name] ne "NULL" && ![llength [$old_net getBTerms]]} {
        if {![$old_net rename "${old_name}_partition"]} {
          utl::error FLW 433 "cannot rename $old_name off its port's name"
        }
      }
      remove_dead_repeaters $old_net
    }
    set previous $source_net
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        $output connect $previous
      }
    }
    $sink connect $previous
    lset lengths $chain [expr {[lindex $lengths $chain] + [llength $members]}]
  }
}

utl::info FLW 432 "top scan flops on $scan_chains chains, by chain: [join $lengths {, }]"
