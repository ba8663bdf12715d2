source flow/wcb_partition/setup.tcl
source flow/lib/design.tcl

set view $::env(PARTITION_VIEW)
set source_stage $::env(PARTITION_VIEW_SOURCE)
set build_dir $::env(PARTITION_SNAPSHOT)
set views_dir build/wcb_partition/views
set threads 4
file mkdir $views_dir

# ABSTRACT
# Every layer that the partition uses is blocked over its whole core, since
# the partition owns M1 to M5 under the top.
if {$view eq "lef"} {
  set_thread_count $threads
  read_db $build_dir/$source_stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  exit
}

# TIMING VIEW
# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
set corners [list $view]

# write_timing_model counts the clock port's driving cell into every arc, so
# the partition's constraints are read here without a driver on clk.
rename ::set_driving_cell ::set_port_driving_cell
proc ::set_driving_cell {args} {
  set ports [lindex $args end]
  set data_ports [lmap port $ports {
    if {[get_full_name $port] eq "clk"} continue
    set port
  }]
  ::set_port_driving_cell {*}[lrange $args 0 end-1] $data_ports
}

open_stage $source_stage
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}
utl::info FLW 420 "timing view of $source_stage at $view, placement parasitics: [expr {$placed ? "yes" : "no"}]"
write_timing_model -library_name ${design_name}_$corner_tag($view) \
  $views_dir/${design_name}_$corner_tag($view).lib
