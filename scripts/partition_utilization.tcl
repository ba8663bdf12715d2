# UTILIZATION BAND
# The specification's 54% at RTL freeze, held to within two points by the
# floorplan check and by make check-utilization alike.
set utilization_target_pct 54.0
set utilization_tolerance_pct 2.0

# AREA BY KIND
# Standard cells, taps and macros over the core area, as sign-off counts
# them. Fill and decap are CORE SPACER in the kit and count as free area.
# Fills the caller's arrays of counts and areas (um2) and returns the
# utilization in percent.
proc partition_utilization {block count_name area_name} {
  upvar $count_name count $area_name area
  array set count {cells 0 taps 0 macros 0 spacers 0}
  array set area {cells 0.0 taps 0.0 macros 0.0 spacers 0.0}
  set dbu [$block getDbUnitsPerMicron]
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
  set area(core) [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  if {$area(core) <= 0.0} {
    return 0.0
  }
  return [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $area(core)}]
}
