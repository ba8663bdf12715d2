# THRESHOLD-VOLTAGE SWAPS
# ASAP7's RVT and LVT cells share their LEF geometry but for the implant
# layers of the obstructions (checked for all 212 cells), so a swap on a
# routed database moves no pin and no wire.

# The cells with an output on a path that misses setup by less than the
# margin, each with the hold slack of that output, leaving out the cells in
# skip. Hold slack is read only once the paths are walked: a min-delay query
# updates the search, which frees the paths (a crash in a trial on
# partition-route-16).
proc swap_candidates {vt margin_ps hold_guard_ps skip {from R}} {
  set outputs [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin_ps \
      -group_path_count 20000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      dict set outputs [get_full_name $pin] $pin
    }
  }
  set candidates {}
  set held 0
  dict for {name pin} $outputs {
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    if {[dict exists $skip $inst_name]} continue
    if {![regexp "^(.*)_${from}\$" [get_property $inst ref_name] -> stem]} continue
    # Registers, latches and clock gates stay: their clock pins load the
    # tree, and on a trial of the top's swaps the clock arrivals moved and
    # hold went from -55.0 to -73.9 ps on a path with no swapped cell on it.
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $stem]} continue
    set twin [get_lib_cells -quiet */${stem}_$vt]
    set original [get_lib_cells -quiet */${stem}_$from]
    if {![llength $twin] || ![llength $original]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $hold_guard_ps} {
      incr held
      continue
    }
    lappend candidates [list $inst_name $inst [lindex $twin 0] [lindex $original 0]]
  }
  return [list $candidates $held]
}

# The swapped cells that stand on a path failing hold. A guard on each
# cell's own hold slack is not enough: on a trial of the top's ECO (on its
# global route), swaps of several cells along one hold path took hold WNS
# from -55.0 to -91.1 ps.
proc hold_breakers {swapped} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 \
      -group_path_count 20000 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $swapped $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# Swaps cells of flavour from on failing paths to flavour vt, round by round,
# until no candidate is left or the rounds run out. After each round, every
# swapped cell on a path that fails hold goes back and is not tried again.
# Stops the stage if hold still got worse. Returns the number of cells that
# stay swapped.
proc swap_failing_paths {vt margin_ps hold_guard_ps rounds {from R}} {
  set hold_before [sta::worst_slack_cmd min]
  set swapped [dict create]
  set banned [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [swap_candidates $vt $margin_ps $hold_guard_ps [dict merge $swapped $banned] $from] candidates held
    if {![llength $candidates]} break
    foreach entry $candidates {
      lassign $entry name inst twin original
      replace_cell $inst $twin
      dict set swapped $name [list $inst $original]
    }
    restore_parasitics
    set reverted 0
    for {set pass 0} {$pass < 10} {incr pass} {
      set breakers [hold_breakers $swapped]
      if {![llength $breakers]} break
      foreach name $breakers {
        lassign [dict get $swapped $name] inst original
        replace_cell $inst $original
        dict unset swapped $name
        dict set banned $name 1
        incr reverted
      }
      restore_parasitics
    }
    utl::info FLW 811 "round [expr {$round + 1}]: [llength $candidates] cells swapped to $vt, $reverted of them back for hold, $held kept for hold; [slack_summary]"
  }
  set hold_after [sta::worst_slack_cmd min]
  if {$hold_after < $hold_before - 1e-12} {
    utl::error FLW 812 [format "the swaps took hold WNS from %.1f to %.1f ps" \
      [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
  }
  return [dict size $swapped]
}

# SLEW BY SWAPS
# A pin over its slew limit after the ECO's route gets a faster driver: the
# cell that drives its net goes to its twin of flavour vt, with the same
# guards on hold as the setup swaps. A swap moves no wire, so the pins that
# the ECO's new route left over the limit are mended without another route.

# The pins over their slew limit in any corner, by name.
proc slew_violator_pins {report} {
  report_check_types -max_slew -violators -no_line_splits > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text \n] {
    if {![string match {*(VIOLATED)*} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      utl::error FLW 820 "unread line in $report: $line"
    }
    lappend pins $name
  }
  return $pins
}

# The drivers of the nets of the pins over their slew limit that have a twin
# of flavour vt, leaving out those in skip and those whose output keeps
# less hold slack than the guard.
proc slew_candidates {vt hold_guard_ps skip report {from R}} {
  set drivers [dict create]
  foreach name [slew_violator_pins $report] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {![llength $pin]} {
      set pin [get_ports -quiet $pattern]
    }
    if {[llength $pin] != 1} {
      utl::error FLW 821 "slew violator $name matches [llength $pin] pins or ports"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set candidates {}
  set held 0
  dict for {name pin} $drivers {
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    if {[dict exists $skip $inst_name]} continue
    if {![regexp "^(.*)_${from}\$" [get_property $inst ref_name] -> stem]} continue
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $stem]} continue
    set twin [get_lib_cells -quiet */${stem}_$vt]
    set original [get_lib_cells -quiet */${stem}_$from]
    if {![llength $twin] || ![llength $original]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $hold_guard_ps} {
      incr held
      continue
    }
    lappend candidates [list $inst_name $inst [lindex $twin 0] [lindex $original 0]]
  }
  return [list $candidates $held]
}

# Swaps the drivers of slew violators from flavour from to flavour vt, round
# by round, and takes back each swapped cell that stands on a path failing
# hold. Stops the stage if hold still got worse. Returns the number of cells
# that stay swapped.
proc swap_slew_drivers {vt hold_guard_ps rounds report {from R}} {
  set hold_before [sta::worst_slack_cmd min]
  set swapped [dict create]
  set banned [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [slew_candidates $vt $hold_guard_ps [dict merge $swapped $banned] $report $from] candidates held
    if {![llength $candidates]} break
    foreach entry $candidates {
      lassign $entry name inst twin original
      replace_cell $inst $twin
      dict set swapped $name [list $inst $original]
    }
    restore_parasitics
    set reverted 0
    for {set pass 0} {$pass < 10} {incr pass} {
      set breakers [hold_breakers $swapped]
      if {![llength $breakers]} break
      foreach name $breakers {
        lassign [dict get $swapped $name] inst original
        replace_cell $inst $original
        dict unset swapped $name
        dict set banned $name 1
        incr reverted
      }
      restore_parasitics
    }
    utl::info FLW 822 "slew round [expr {$round + 1}]: [llength $candidates] drivers swapped to $vt, $reverted of them back for hold, $held kept for hold; [llength [slew_violator_pins $report]] pins over the slew limit; [slack_summary]"
  }
  set hold_after [sta::worst_slack_cmd min]
  if {$hold_after < $hold_before - 1e-12} {
    utl::error FLW 823 [format "the slew swaps took hold WNS from %.1f to %.1f ps" \
      [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
  }
  return [dict size $swapped]
}

# CLOCK GATES OVER THE SLEW LIMIT
# The swaps above leave clock gates alone, since a faster gate moves the
# clock arrivals of everything behind it. A clock gate whose output pin is
# over the slew limit goes to its twin of flavour vt one gate at a time, and
# goes back unless the registers and memories behind it keep their setup and
# hold slack (at least the margin and the guard, or what they had before, to
# within 1 ps, since the sharper clock edge moves the memory's own setup and
# hold requirements by fractions of a ps), and the design's worst setup and
# hold slack get no worse. A swap moves no wire.

# The sequential cells and memories that a clock gate's output reaches,
# through clock buffers and inverters, as timing instances.
proc gated_sinks {gate} {
  set sinks {}
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    if {$output eq "NULL"} continue
    foreach net [get_nets -quiet -of_objects $output] {
      if {$net eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$load instance]
        if {$inst eq "NULL"} continue
        if {[regexp {^(BUF|INV|CKINV)} [get_property $inst ref_name]]} {
          lappend outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
          continue
        }
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# The worst setup and hold slack, in ps, on the data pins of the given
# instances (paths that these pins end or start).
proc sink_slacks {sinks} {
  set setup INF
  set hold INF
  foreach inst $sinks {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin is_clock]} continue
      foreach {property name} {slack_max setup slack_min hold} {
        set slack [get_property $pin $property]
        if {$slack eq "INF" || $slack eq ""} continue
        if {[set $name] eq "INF" || $slack < [set $name]} {
          set $name $slack
        }
      }
    }
  }
  return [list $setup $hold]
}

proc slack_floor {before floor} {
  if {$before eq "INF"} {
    return [expr {$floor - 1.0}]
  }
  return [expr {min($before, $floor) - 1.0}]
}

# Swaps the clock gates that drive a pin over its slew limit from flavour
# from to flavour vt under those guards. Returns the number of gates that
# stay swapped.
proc swap_clock_gate_slew {vt setup_margin_ps hold_guard_ps report {from R}} {
  set gates [dict create]
  foreach name [slew_violator_pins $report] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      if {![regexp "^(ICG.*)_${from}\$" [get_property $inst ref_name] -> stem]} continue
      set twin [get_lib_cells -quiet */${stem}_$vt]
      set original [get_lib_cells -quiet */${stem}_$from]
      if {![llength $twin] || ![llength $original]} continue
      dict set gates [get_full_name $inst] [list $inst [lindex $twin 0] [lindex $original 0]]
    }
  }
  set kept 0
  dict for {name entry} $gates {
    lassign $entry inst twin original
    set sinks [gated_sinks $inst]
    lassign [sink_slacks $sinks] setup_before hold_before
    set wns_before [sta::worst_slack_cmd max]
    set whs_before [sta::worst_slack_cmd min]
    replace_cell $inst $twin
    restore_parasitics
    lassign [sink_slacks $sinks] setup_after hold_after
    set wns_after [sta::worst_slack_cmd max]
    set whs_after [sta::worst_slack_cmd min]
    set fits [expr {($setup_after eq "INF" || $setup_after >= [slack_floor $setup_before $setup_margin_ps]) &&
                    ($hold_after eq "INF" || $hold_after >= [slack_floor $hold_before $hold_guard_ps]) &&
                    $wns_after >= $wns_before - 1e-13 && $whs_after >= $whs_before - 1e-13}]
    set figures "[llength $sinks] sinks, setup $setup_before to $setup_after ps, hold $hold_before to $hold_after ps"
    if {$fits} {
      incr kept
      utl::info FLW 824 "clock gate $name to $vt: $figures"
    } else {
      replace_cell $inst $original
      restore_parasitics
      utl::info FLW 825 "clock gate $name back to $from: $figures, design setup [format %.1f [expr {$wns_after * 1e12}]] ps, hold [format %.1f [expr {$whs_after * 1e12}]] ps"
    }
  }
  utl::info FLW 827 "$kept of [dict size $gates] clock gates over the slew limit swapped to $vt; [llength [slew_violator_pins $report]] pins over the slew limit; [slack_summary]"
  return $kept
}
