source scripts/partition_utilization.tcl

read_db $::env(PARTITION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRA BUFFERS
# Unconnected BUFx24 cells, stacked on the spot of a placed buffer, take
# utilization to four points over the band. The floorplan check's other
# items do not look at them: they are not sequential, lie outside every
# halo and sit on no chain.
set anchor NULL
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set anchor $inst
    break
  }
}
if {$anchor eq "NULL"} {
  error "no placed buffer to stack the extra cells on"
}
lassign [$anchor getLocation] x y

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
set utilization [partition_utilization $block count area]
set goal [expr {$utilization_target_pct + $utilization_tolerance_pct + 4.0}]
set extra [expr {int(ceil(($goal - $utilization) / 100.0 * $area(core) / $cell_area))}]
for {set index 0} {$index < $extra} {incr index} {
  set inst [odb::dbInst_create $block $master crowding_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts [format "added %d BUFx24 cells: utilization %.2f%% to %.2f%%" $extra $utilization \
  [partition_utilization $block count area]]

write_db $::env(BAD_DB)
