read_db $::env(PARTITION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MIRRORED MACRO
# Row 1 is an east column, so a mirrored data macro breaks its orientation.
foreach inst [$block getInsts] {
  if {[regexp {^g_row\\?\[1\\?\]\.u_row\.u_data_lo\.} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# SWAPPED PINS
set first [lindex [[$block findBTerm ing_desc_valid] getBPins] 0]
set second [lindex [[$block findBTerm ing_sel] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_corners [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_corners [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$second_corners
odb::dbBox_create $second $layer {*}$first_corners

# CELL IN A HALO
# One scan flop moves to half a micron east of the first macro's edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro_box xMax] + $dbu / 2}] [$macro_box yMin]
    break
  }
}

# BROKEN CHAIN
# The first flop of chain 0 loses its scan input.
set scan_input_net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$scan_input_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(BAD_DB)
