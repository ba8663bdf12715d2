source flow/wcb_partition/setup.tcl
source scripts/partition_utilization.tcl

set port_table doc/integration.rst

read_db $::env(PARTITION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed_items {}

proc result {item faults {passed ""}} {
  global failed_items
  if {[llength $faults]} {
    lappend failed_items $item
    puts "FAIL $item: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
  } else {
    puts "PASS $item $passed"
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# UTILIZATION
set utilization [partition_utilization $block count area]
set faults {}
if {abs($utilization - $utilization_target_pct) > $utilization_tolerance_pct} {
  lappend faults [format "utilization %.2f%% is outside %.0f%% +/- %.0f points" \
    $utilization $utilization_target_pct $utilization_tolerance_pct]
}
result utilization $faults [format "(%.2f%%)" $utilization]

# MACRO COLUMNS AND ORIENTATION
# Row r stands in column r. The west column of each facing pair is MY and the
# east column R0, and the two directory tables stand at the west end of the
# north band, one above the other, with their pins facing east (MY).
set faults {}
array set column_box {}
set directory {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {^g_row\\?\[(\d+)\\?\]\.u_row\.u_(data_lo|data_hi|check)\.} $name -> row role]} {
    lappend column_box($row) [list [$box xMin] [$box xMax] [$inst getOrient] $role]
  } elseif {[regexp {^u_directory\.u_table([01])\.} $name -> table]} {
    dict set directory $table [list [$box xMin] [$box yMin] [$inst getOrient]]
  } else {
    lappend faults "$name belongs to no column"
  }
}
set rows [lsort -integer [array names column_box]]
set columns {}
foreach row $rows {
  set west [tcl::mathfunc::min {*}[lmap entry $column_box($row) { lindex $entry 0 }]]
  set east [tcl::mathfunc::max {*}[lmap entry $column_box($row) { lindex $entry 1 }]]
  set orients [lsort -unique [lmap entry $column_box($row) { lindex $entry 2 }]]
  if {[llength $column_box($row)] != 3} {
    lappend faults "row $row has [llength $column_box($row)] macros, not 3"
  }
  if {[llength $orients] != 1} {
    lappend faults "row $row mixes orientations $orients"
  }
  lappend columns [list $west $row [lindex $orients 0] $east]
}
set columns [lsort -integer -index 0 $columns]
for {set position 0} {$position < [llength $columns]} {incr position} {
  lassign [lindex $columns $position] west row orient east
  set expected [expr {$position % 2 ? "R0" : "MY"}]
  if {$row != $position} {
    lappend faults "row $row stands in column $position"
  }
  if {$orient ne $expected} {
    lappend faults "column $position (row $row) is $orient, not $expected"
  }
  if {$position > 0 && $west < [lindex $columns [expr {$position - 1}] 3]} {
    lappend faults "column $position overlaps column [expr {$position - 1}]"
  }
}
if {[llength $columns] != 8} {
  lappend faults "found [llength $columns] macro columns, not 8"
}
if {[dict size $directory] != 2} {
  lappend faults "found [dict size $directory] directory tables, not 2"
} else {
  lassign [dict get $directory 0] table0_x table0_y table0_orient
  lassign [dict get $directory 1] table1_x table1_y table1_orient
  # A macro stands less than one M5 pitch (48 nm) east of its place, so that
  # its pins lie on tracks.
  set core_west [[$block getCoreArea] xMin]
  set step [expr {round(0.048 * $dbu)}]
  if {$table0_orient ne "MY" || $table1_orient ne "MY" || $table0_x - $core_west >= $step
      || $table1_x - $core_west >= $step || $table0_x < $core_west || $table1_x < $core_west
      || $table0_y >= $table1_y} {
    lappend faults "directory tables are not stacked at the west end facing east\
      (table 0 $table0_orient at $table0_x, table 1 $table1_orient at $table1_x)"
  }
}
result macro_orientation $faults "([llength $columns] columns)"

# KEEP-OUTS
# No standard cell may reach into the halo around a macro.
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out macro xmin ymin xmax ymax
    if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
      lappend faults "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) is within $macro_halo um of $macro"
    }
  }
}
result keep_out $faults "($macro_halo um around [llength $keep_outs] macros)"

# PINS
# Every pin is on M5 on the north edge, west to east in the order of the
# partition port table, bit 0 first, with clk nearest the middle.
set table_ports {}
set handle [open $port_table]
set in_section 0
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "Partition ports"} {
    set in_section 1
  } elseif {$in_section && [string trim $line] eq "Partition timing contract"} {
    break
  } elseif {$in_section && [regexp {^\s+\* - ``(\w+)``} $line -> port]} {
    lappend table_ports $port
  }
}
close $handle

set faults {}
if {![llength $table_ports]} {
  lappend faults "no port table found in $port_table"
}
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend faults "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne $pin_layer} {
    lappend faults "$name is on $layer, not $pin_layer"
  }
  if {[$box yMax] != [$die yMax]} {
    lappend faults "$name is not on the north edge"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set rank [list [lsearch -exact $table_ports $base] $bit]
  } else {
    set base $name
    set rank [list [lsearch -exact $table_ports $name] 0]
  }
  if {[lindex $rank 0] < 0} {
    lappend faults "$name is not in the port table"
  }
  lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name {*}$rank]
}
foreach port $table_ports {
  if {[lsearch -exact -index 2 $placed [lsearch -exact $table_ports $port]] < 0} {
    lappend faults "$port of the port table has no pin"
  }
}
set by_position [lsort -integer -index 0 $placed]
for {set index 1} {$index < [llength $by_position]} {incr index} {
  lassign [lindex $by_position [expr {$index - 1}]] x0 name0 port0 bit0
  lassign [lindex $by_position $index] x1 name1 port1 bit1
  if {$port1 < $port0 || ($port1 == $port0 && $bit1 < $bit0)} {
    lappend faults "$name1 lies east of $name0"
  }
}
set clock_pin [lsearch -exact -index 1 -inline $placed clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {![llength $clock_pin] || abs([lindex $clock_pin 0] - $middle) > $dbu} {
  lappend faults "clk is not within 1 um of the middle of the north edge"
}
result pin_order $faults "([llength $placed] pins)"

# SCAN CHAINS
# Each chain is traced from scan_in[k] through scan inputs, passing through
# buffers and inverters only, and must end at scan_out[k].
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc chain_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}

set faults {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential]} {
    lappend faults "[$inst getName] ([$master getName]) is not a scan flop"
  }
}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain splits or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $object"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      lappend faults "$name is on chains [dict get $visited $name] and $chain"
      break
    }
    dict set visited $name $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
if {[dict size $visited] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths [join $lengths {, }] differ by more than one"
}
result scan_chains $faults "([join $lengths {, }])"

# ROUTING LAYERS
# Signals may route on M1 to M5 only, and the grid stays on M5 and below.
set faults {}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M5"} {
  lappend faults "the flow routes up to $max_routing_layer"
}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend faults "the database allows routing up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] has a supply wire on [$layer getName]"
      }
    }
  }
}
result routing_layers $faults "(M1 to $max_routing_layer)"

if {[llength $failed_items]} {
  puts "failed items: [join $failed_items]"
  exit 1
}
puts "all floorplan checks passed"
