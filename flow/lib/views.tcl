# CLOCK PORT DRIVER
# write_timing_model counts the clock port's driving cell into every arc, so
# the constraints must be read without a driver on clk. Call before the
# stage is opened.
proc omit_clock_driving_cell {} {
  rename ::set_driving_cell ::set_port_driving_cell
  proc ::set_driving_cell {args} {
    set ports [lindex $args end]
    set data_ports [lmap port $ports {
      if {[get_full_name $port] eq "clk"} continue
      set port
    }]
    ::set_port_driving_cell {*}[lrange $args 0 end-1] $data_ports
  }
}

# PARASITICS
# The stage's own SPEF is read if it has one. A routed database without one
# is extracted with the kit's rules, which serve every corner, and a placed
# one gets placement estimates. Returns what the view was timed with.
proc view_parasitics {stage_spef spef_file} {
  set block [ord::get_db_block]
  if {$stage_spef ne "" && [file exists $stage_spef]} {
    read_spef $stage_spef
    return "extracted, [file tail $stage_spef]"
  }
  if {[[$block findNet clk] getWire] ne "NULL"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    return extracted
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      estimate_parasitics -placement
      return "placement estimate"
    }
  }
  return none
}

# TIMING VIEW
# Before the clock tree is built, clk drives the registers directly, and the
# view would carry that unbuffered net as a clock tree path of about 2 ns,
# which the level above then applies against ideal clocks. Such a view is
# written without its clock tree path arcs. Returns whether the tree is
# built.
proc write_corner_view {library_name view_file} {
  set clock_sinks [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
  set tree_built [expr {$clock_sinks < 100}]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  write_timing_model -library_name $library_name $view_file
  if {$tree_built} {
    return 1
  }

  set handle [open $view_file]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {!$depth && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {!$depth && ![string match *clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set handle [open $view_file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  return 0
}
