source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 straps cross the whole core, macros
# included, and are the partition's supply pins. The first VDD strap is
# centred on the M5 track that the pin placement keeps free for it.
set strap_layer [[ord::get_db_tech] findLayer M5]
set track_xs [[$block findTrackGrid $strap_layer] getGridX]
set strap_centre [expr {double([lindex $track_xs $strap_first_track]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_offset [expr {$strap_centre - $strap_width / 2.0 - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRIDS
# Each macro's M4 supply pins take vias up to every strap that crosses it.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# GATES
check_supplies

save_stage 3_pdn
