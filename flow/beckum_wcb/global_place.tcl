source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
add_partition_views

open_stage 3_pdn

# GLOBAL PLACEMENT
# The zone fences hold the router and the arbiter, and the spine and
# mid-strip registers stay where the floorplan set them. The rest of the
# top's cells find the band by their connections.
global_placement -density $place_density

# FENCES
# The zone fences have put the router and the arbiter in their zones. The
# detailed placer cannot legalize into them (DPL-0017), so they are dropped
# here, and the stage registers set out at the floorplan may move again to
# clear the taps.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# GATES
# Supplies are checked once the cells sit on their rows, after detailed
# placement. Off their rows the grid check reads every cell as unconnected.
estimate_parasitics -placement
check_constrained
check_macro_placement
global_connect

report_stage 4_gpl
save_stage 4_gpl
