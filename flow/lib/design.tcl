# LIBRARIES
# The kit's libraries put timing groups on output pins (STA-1212), which the
# platform also silences. The typical-only macro views are read into every
# corner.
proc read_libraries {} {
  global corners vts macros
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_views {} {
  global tech_lef vts macros
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vts] [macro_lefs $macros]] {
    read_lef $lef
  }
}

# CONSTRAINTS
# OpenSTA only warns when a name in the SDC matches nothing. Those warnings
# are collected while the file is read and stop the stage.
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  set failed [catch { read_sdc $sdc_file } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 101 "reading $sdc_file failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 102 "[llength $unmatched] constraint names in $sdc_file match nothing:\n[join $unmatched \n]"
  }
}

# SESSION
proc setup_session {} {
  global threads platform_rc place_dont_use hold_cells
  global min_routing_layer max_routing_layer min_clock_layer
  set_thread_count $threads
  read_constraints
  source $platform_rc
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
      -clock $min_clock_layer-$max_routing_layer
  }
  set_dont_use $place_dont_use
  unset_dont_use $hold_cells
}

proc open_netlist {netlist} {
  global design_name
  read_physical_views
  read_libraries
  read_verilog $netlist
  link_design $design_name
  setup_session
}

# Port budgets count from the mean clock arrival once the tree is built, so
# every stage after the clock tree opens its database with clock_tree_built.
proc open_stage {name {clock_tree_built 0}} {
  global build_dir
  set ::clock_tree_built $clock_tree_built
  read_libraries
  read_db $build_dir/$name.odb
  setup_session
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
