set database $::env(TOP_ODB)
set partition_master wcb_partition
set placements 8
set max_channel_um 12.0

if {![file readable $database]} {
  puts "FAIL channels: cannot read the top database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# PARTITIONS WEST TO EAST
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {\\ {}} [$inst getName]]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $placements} {
  puts "FAIL channels: found [llength $partitions] instances of $partition_master, not $placements"
  exit 1
}

# CHANNELS
# A channel spans the height that both neighbours share. Any instance that
# reaches into it, taps and fill included, makes it more than a plain channel.
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} continue
  set box [$inst getBBox]
  lappend instances [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}

set failures 0
set widths {}
puts [format "%-8s %-38s %10s %6s" channel neighbours "width (um)" cells]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lassign [lindex $partitions [expr {$index - 1}]] west_xmin west_ymin west_xmax west_ymax west_name
  lassign [lindex $partitions $index] east_xmin east_ymin east_xmax east_ymax east_name
  set xmin $west_xmax
  set xmax $east_xmin
  set ymin [expr {max($west_ymin, $east_ymin)}]
  set ymax [expr {min($west_ymax, $east_ymax)}]
  set width [microns [expr {$xmax - $xmin}]]
  set inside {}
  if {$xmax > $xmin && $ymax > $ymin} {
    foreach entry $instances {
      lassign $entry cell_xmin cell_ymin cell_xmax cell_ymax name
      if {$cell_xmin < $xmax && $cell_xmax > $xmin && $cell_ymin < $ymax && $cell_ymax > $ymin} {
        lappend inside $name
      }
    }
  }
  set label "[expr {$index - 1}]|$index"
  lappend widths $width
  puts [format "%-8s %-38s %10.3f %6d" $label "$west_name $east_name" $width [llength $inside]]

  if {$ymax <= $ymin} {
    puts "FAIL channel $label: $west_name and $east_name share no height"
    incr failures
  } elseif {$xmax < $xmin} {
    puts [format "FAIL channel %s: the partitions overlap by %.3f um" $label [expr {-$width}]]
    incr failures
  } elseif {$width > $max_channel_um} {
    puts [format "FAIL channel %s: %.3f um is wider than %.1f um" $label $width $max_channel_um]
    incr failures
  }
  if {[llength $inside]} {
    puts "FAIL channel $label: [llength $inside] cells inside, first [lrange $inside 0 4]"
    incr failures
  }
}

if {$failures} {
  puts "FAIL channels: $failures faults"
  exit 1
}
puts [format "PASS channels: %d plain channels, widest %.3f um (limit %.1f um)" \
  [llength $widths] [tcl::mathfunc::max {*}$widths] $max_channel_um]
