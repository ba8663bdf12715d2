read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcb_partition"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]

# WIDE CHANNEL
# Partition 4 moves 6 um east, so the channel west of it grows past 12 um.
set moved [lindex $partitions 4 1]
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $location 0] + 6 * $dbu}] [lindex $location 1]
$moved setPlacementStatus FIRM

# CELL IN A CHANNEL
# One standard cell moves into the channel between partitions 5 and 6.
set west_edge [[[lindex $partitions 5 1] getBBox] xMax]
set bottom [[[lindex $partitions 5 1] getBBox] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {$west_edge + $dbu}] [expr {$bottom + 20 * $dbu}]
    break
  }
}

write_db $::env(BAD_DB)
