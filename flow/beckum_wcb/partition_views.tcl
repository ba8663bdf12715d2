source flow/wcb_partition/setup.tcl
source flow/wcb_partition/routed.tcl
source flow/lib/design.tcl
source flow/lib/views.tcl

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
omit_clock_driving_cell
open_stage $source_stage
set parasitics [view_parasitics "" $views_dir/${design_name}.spef]
set view_name ${design_name}_$corner_tag($view)
set tree_built [write_corner_view $view_name $views_dir/$view_name.lib]
utl::info FLW 420 "timing view of $source_stage at $view, parasitics: $parasitics, clock tree: [expr {$tree_built ? "built" : "not built"}]"
