# ECO WITH NEW CELLS
# A post-route ECO records where every cell stands, starts the global
# router's incremental mode and makes its edits. Only new, moved and resized
# cells are legalized, the others being locked, and the design is then routed
# again on guides that the global router has updated for the changed nets.

# The caller sets the global route stage's layer adjustments first, so that
# the new nets find the capacities that the first route left.
proc eco_begin {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  return $placed
}

# Legalizes the cells added, moved or resized since eco_begin, and returns them.
proc eco_legalize {placed} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
        continue
      }
    }
    lappend changed $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# Routes the design again on the updated guides and writes the router's
# markers. In a new session the detailed router routes every net over the
# wires that it finds (2.2 million markers half-way through its first pass
# in the partition-route-16 trial, runs/partition_eco.rst), so every signal
# wire is removed first. The rest of the arguments go to the global router.
proc eco_reroute {changed threads passes drc_report args} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
  utl::info FLW 816 "[llength $changed] cells added, moved or resized; $nets nets to route again"
  global_route -end_incremental {*}$args
  set_thread_count $threads
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 -droute_end_iter [expr {$passes - 1}]
  set_thread_count $::threads
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $violations
}

# Counts the slew and capacitance violations and writes them out.
proc eco_electrical_violations {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set count [regexp -all -line {\(VIOLATED\)} [read $handle]]
  close $handle
  return $count
}
