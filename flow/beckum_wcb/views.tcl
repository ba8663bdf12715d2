source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/views.tcl
add_partition_views

set view $::env(TOP_VIEW)
set source_stage $::env(TOP_VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir

# ABSTRACT
if {$view eq "lef"} {
  set_thread_count $threads
  read_db $build_dir/$source_stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  exit
}

# TIMING VIEW
# One corner per session, as for the partition's views, with the
# partitions' own view of that corner. The final stage's SPEF is read when
# the views come from the final database.
lappend vts L SL
set corners [list $view]
omit_clock_driving_cell
open_stage $source_stage
set parasitics [view_parasitics $build_dir/$source_stage.spef $views_dir/$design_name.spef]
set view_name ${design_name}_$corner_tag($view)
set tree_built [write_corner_view $view_name $views_dir/$view_name.lib]
utl::info FLW 421 "timing view of $source_stage at $view, parasitics: $parasitics, clock tree: [expr {$tree_built ? "built" : "not built"}]"
