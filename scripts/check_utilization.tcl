set database $::env(PARTITION_ODB)
if {![file readable $database]} {
  puts "FAIL utilization: cannot read the partition database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA BY KIND
# Fill and decap are CORE SPACER in the kit and count as free area.
array set count {cells 0 taps 0 macros 0 spacers 0}
array set area {cells 0.0 taps 0.0 macros 0.0 spacers 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind spacers
  } else {
    set kind cells
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0.0 || $count(macros) == 0 || $count(cells) == 0} {
  puts "FAIL utilization: $database has no core area, macros or standard cells"
  exit 1
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

# REPORT
puts [format "%-16s %8s %12s" item count "area (um2)"]
foreach kind {cells taps macros} {
  puts [format "%-16s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts [format "%-16s %8d %12.1f" "fill and decap" $count(spacers) $area(spacers)]
puts [format "%-16s %8s %12.1f" "core" "" $core_area]
puts [format "standard-cell area %.1f um2 (no fill, decap or taps)" $area(cells)]

# The specification's 54% at RTL freeze, held to within two points
set target_pct 54.0
set tolerance_pct 2.0
set summary [format "%.2f%% of %.1f um2 (target %.0f%% +/- %.0f points)" \
  $utilization $core_area $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  puts "FAIL utilization $summary"
  exit 1
}
puts "PASS utilization $summary"
