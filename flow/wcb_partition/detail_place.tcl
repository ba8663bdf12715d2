source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl

open_stage 4_gpl
source [file join [file dirname [info script]] fanout_trees.tcl]

# CHANNEL BRANCHES
source [file join [file dirname [info script]] channels.tcl]
utl::info FLW 243 "[split_channel_nets BUFx4_ASAP7_75t_R] buffers give nets into several channels a branch for each"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -verbose

# Timing moves can leave a few slew misses behind.
repair_design

# DETAILED PLACEMENT
# Buffers that repair put in a channel but wired to another go up into the
# band first.
utl::info FLW 242 "[lift_stray_cells] buffers lifted into the band or moved over their channel"
source [file join [file dirname [info script]] spread.tcl]
lassign [pad_crowded_cells $crowding_limit $crowding_bin $macro_halo $crowding_pad_limit $crowding_pins] bins cells
utl::info FLW 244 "$cells cells in $bins crowded bins padded before legalization"
detailed_placement
optimize_mirroring
check_placement -verbose

# GATES
estimate_parasitics -placement
global_connect
check_constrained
check_macro_placement
check_supplies

report_stage 5_dpl
save_stage 5_dpl
