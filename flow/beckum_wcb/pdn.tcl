source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
add_partition_views

open_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, STRAPS AND MESH
# Rails and M5 straps feed the top's own rows in the end zones and the spine
# band. The M8 and M9 mesh carries both supplies over the whole strip, and its
# M9 stripes are the block's supply pins, where the chip's bumps land. M8 runs
# at a quarter of the M9 pitch, because the drop along a partition's thin M5
# straps grows with the square of the distance between feeds: up to 2.1% in
# the partition's band at 50 um and 1.3% at 25 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_pair_gap \
  -pitch $mesh_pitch_m8 -offset $mesh_offset_m8
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_pair_gap \
  -pitch $mesh_pitch -offset $mesh_offset_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# A full stack under a 1.6 um M8 stripe leaves M6 pads 1.5 um tall, and the
# deck allows M6 640 nm (M6.W.2, 4,017 markers in top-signoff-4's sample of
# the die). Five rows of cuts keep the pads near 0.5 um.
set mesh_stack_rows 5
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch] -max_rows $mesh_stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch]

# PARTITION STRAPS
# Every M8 stripe lands on every M5 strap of the partition below it through
# stacked vias, at the same points in all eight placements.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch] -max_rows $mesh_stack_rows

pdngen

# GATES
check_supplies

save_stage 3_pdn
