# The database is read outside the timer, whose callbacks crash on a master
# without Liberty.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(TOP_ODB)
set block [[$db getChip] getBlock]
set master [$db findMaster wcb_partition]

set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]

# MIRRORED PLACEMENT
set mirrored [lindex $partitions 2 1]
set box [$mirrored getBBox]
$mirrored setPlacementStatus PLACED
$mirrored setOrient MX
$mirrored setLocation [$box xMin] [$box yMin]
$mirrored setPlacementStatus FIRM

# SECOND MASTER
# A copy of the partition master with ing_sel and ing_data_valid swapped and
# egr_err moved to the south edge takes over placement 6.
set copy [odb::dbMaster_create [$master getLib] wcb_partition_reordered]
$copy setType BLOCK
$copy setWidth [$master getWidth]
$copy setHeight [$master getHeight]
set boxes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend boxes [$mterm getName] [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set swapped [dict create ing_sel ing_data_valid ing_data_valid ing_sel]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set new [odb::dbMTerm_create $copy $name [$mterm getIoType] [$mterm getSigType]]
  set mpin [odb::dbMPin_create $new]
  set source [expr {[dict exists $swapped $name] ? [dict get $swapped $name] : $name}]
  foreach shape [dict get $boxes $source] {
    lassign $shape layer xmin ymin xmax ymax
    if {$name eq "egr_err"} {
      set ymax [expr {$ymax - $ymin}]
      set ymin 0
    }
    odb::dbBox_create $mpin $layer $xmin $ymin $xmax $ymax
  }
}
$copy setFrozen
[lindex $partitions 6 1] swapMaster $copy

odb::write_db $db $::env(BAD_DB)
