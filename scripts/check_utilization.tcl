source scripts/partition_utilization.tcl

set database $::env(PARTITION_ODB)
if {![file readable $database]} {
  puts "FAIL utilization: cannot read the partition database $database"
  exit 1
}
read_db $database
set utilization [partition_utilization [ord::get_db_block] count area]
if {$area(core) <= 0.0 || $count(macros) == 0 || $count(cells) == 0} {
  puts "FAIL utilization: $database has no core area, macros or standard cells"
  exit 1
}

# REPORT
puts [format "%-16s %8s %12s" item count "area (um2)"]
foreach kind {cells taps macros} {
  puts [format "%-16s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts [format "%-16s %8d %12.1f" "fill and decap" $count(spacers) $area(spacers)]
puts [format "%-16s %8s %12.1f" "core" "" $area(core)]
puts [format "standard-cell area %.1f um2 (no fill, decap or taps)" $area(cells)]

set summary [format "%.2f%% of %.1f um2 (target %.0f%% +/- %.0f points)" \
  $utilization $area(core) $utilization_target_pct $utilization_tolerance_pct]
if {abs($utilization - $utilization_target_pct) > $utilization_tolerance_pct} {
  puts "FAIL utilization $summary"
  exit 1
}
puts "PASS utilization $summary"
