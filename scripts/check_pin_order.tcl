source flow/wcb_partition/setup.tcl

set database $::env(TOP_ODB)
set port_table doc/integration.rst
set placements 8
set failures 0

proc result {item faults {passed ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $item: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
  } else {
    puts "PASS $item $passed"
  }
}

# PORT TABLE
set table_ports {}
if {[file readable $port_table]} {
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
}
set faults {}
if {![llength $table_ports]} {
  lappend faults "no partition port table in $port_table"
} elseif {$table_ports ne [lrange $pin_order 0 end]} {
  lappend faults "pin_order of the partition flow differs from the port table"
}
result port_table $faults "([llength $table_ports] ports)"

if {![file readable $database]} {
  puts "FAIL placements: cannot read the top database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# PLACEMENTS
# Every hardened block in the top is a partition placement, so a placement
# on another master is caught here too.
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed $inst
  }
}
set masters [lsort -unique [lmap inst $placed { [$inst getMaster] getName }]]
set orients [lsort -unique [lmap inst $placed { $inst getOrient }]]
set faults {}
if {[llength $placed] != $placements} {
  lappend faults "found [llength $placed] hardened blocks, not $placements"
}
if {$masters ne [list $design_name]} {
  foreach inst $placed {
    if {[[$inst getMaster] getName] ne $design_name} {
      lappend faults "[string map {\\ {}} [$inst getName]] is an instance of [[$inst getMaster] getName]"
    }
  }
}
result same_master $faults "([llength $placed] instances of $design_name)"

# Placements that differ from the most common orientation are named.
set faults {}
if {[llength $orients] > 1} {
  set tally {}
  foreach inst $placed {
    dict incr tally [$inst getOrient]
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
  foreach inst $placed {
    if {[$inst getOrient] ne $common} {
      lappend faults "[string map {\\ {}} [$inst getName]] is [$inst getOrient], the others $common"
    }
  }
}
result same_orientation $faults "(all [lindex $orients 0])"

# NORTH EDGE ORDER
# Each master that a placement uses is checked, west to east, bit 0 first.
foreach master_name $masters {
  set master [[ord::get_db] findMaster $master_name]
  set height [$master getHeight]
  set faults {}
  set pins {}
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    dict set ports [regsub {\[\d+\]$} $name {}] 1
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $boxes] != 1} {
      lappend faults "$name has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    if {[$box yMax] != $height} {
      lappend faults "$name is not on the north edge"
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set rank [lsearch -exact $table_ports $base]
    } else {
      set bit 0
      set rank [lsearch -exact $table_ports $name]
    }
    if {$rank < 0} {
      lappend faults "$name is not in the port table"
      continue
    }
    lappend pins [list [expr {[$box xMin] + [$box xMax]}] $name $rank $bit]
  }
  foreach port $table_ports {
    if {![dict exists $ports $port]} {
      lappend faults "$port has no pin"
    }
  }
  set pins [lsort -integer -index 0 $pins]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins [expr {$index - 1}]] x0 name0 rank0 bit0
    lassign [lindex $pins $index] x1 name1 rank1 bit1
    if {$rank1 < $rank0 || ($rank1 == $rank0 && $bit1 <= $bit0)} {
      lappend faults "$name1 lies east of $name0"
    }
  }
  result "pin_order $master_name" $faults "([llength $pins] pins on the north edge in port table order)"
}

if {$failures} {
  puts "FAIL pin order: $failures checks failed"
  exit 1
}
puts "PASS pin order: one pin order for all $placements placements"
