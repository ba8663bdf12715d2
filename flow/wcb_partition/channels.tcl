# MACRO CHANNELS
# The macros block M1 to M4 and the partition routes no higher than M5, where
# every wire runs north to south, so no wire crosses a macro column: cells
# below the top of the columns can reach each other only within one channel,
# or up through the north band. These procedures find the channels from the
# placed data macros and keep logic that serves more than one channel in the
# band.
set channel_block [ord::get_db_block]
set channel_halo [ord::microns_to_dbu $macro_halo]
set column_top 0
array unset channel_west
array unset channel_east
foreach inst [$channel_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^g_row\\?\[(\d+)\\?\]\.u_row\.u_(data_lo|data_hi)} [$inst getName] -> row role]} continue
  set box [$inst getBBox]
  set column_top [expr {max($column_top, [$box yMax] + $channel_halo)}]
  if {$role ne "data_lo"} continue
  if {$row % 2} {
    set channel_east([expr {$row / 2}]) [expr {[$box xMin] - $channel_halo}]
  } else {
    set channel_west([expr {$row / 2}]) [expr {[$box xMax] + $channel_halo}]
  }
}
set channel_count [array size channel_west]
if {!$channel_count || [array size channel_east] != $channel_count} {
  utl::error FLW 250 "found [array size channel_west] west and [array size channel_east] east channel edges"
}

# CHANNEL MOUTHS
# Every net into a channel turns from the band's rows into the channel at its
# mouth. The band's lowest rows took the lifted cells, the channel split
# buffers and the repair buffers of the buses along the band, and held 54% to
# 72% cell area over the first and third mouths against about 43% elsewhere
# in the band; every router marker of partition-route-23 stood there. A
# placement blockage keeps the mouth's lowest band rows and the channel's
# top rows free of cells, and cells that go up into the band go above it.
set mouth_above [ord::microns_to_dbu 2.7]
set mouth_below [ord::microns_to_dbu 1.08]
set mouth_side [ord::microns_to_dbu 3.0]
set band_floor [expr {$column_top + $mouth_above + [ord::microns_to_dbu 0.5]}]

proc keep_mouths_clear {} {
  global channel_block channel_west channel_east channel_count column_top mouth_above mouth_below mouth_side
  if {[llength [$channel_block getBlockages]]} {
    return 0
  }

  # Taps and end caps stay, so each row of a mouth gets boxes between them.
  set fixed {}
  foreach inst [$channel_block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      lappend fixed [$inst getBBox]
    }
  }
  set added 0
  for {set channel 0} {$channel < $channel_count} {incr channel} {
    set x0 [expr {$channel_west($channel) - $mouth_side}]
    set x1 [expr {$channel_east($channel) + $mouth_side}]
    set y0 [expr {$column_top - $mouth_below}]
    set y1 [expr {$column_top + $mouth_above}]
    foreach row [$channel_block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
      set left [expr {max($x0, [$row_box xMin])}]
      set right [expr {min($x1, [$row_box xMax])}]
      if {$left >= $right} continue
      set cuts {}
      foreach box $fixed {
        if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        lappend cuts [list [$box xMin] [$box xMax]]
      }
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_left cut_right
        if {$cut_left > $left} {
          odb::dbBlockage_create $channel_block $left [$row_box yMin] $cut_left [$row_box yMax]
          incr added
        }
        set left [expr {max($left, $cut_right)}]
      }
      if {$left < $right} {
        odb::dbBlockage_create $channel_block $left [$row_box yMin] $right [$row_box yMax]
        incr added
      }
    }
  }
  return $added
}

# BAND FILL
# The cells that go up into the band all went to one height over their
# channel, and the detailed placer packed them into the lowest free rows
# there. Each such cell now takes the lowest 5 um bin above that height
# whose cells fill no more than band_fill of its free area, counting the
# cells moved so far.
set band_fill 0.5
set band_bin [ord::microns_to_dbu 5.0]
unset -nocomplain band_boxes band_free

proc count_band_area {} {
  global channel_block band_area column_top band_bin
  array unset band_area
  foreach inst [$channel_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$y < $column_top} continue
    set key [expr {$x / $band_bin}],[expr {$y / $band_bin}]
    if {![info exists band_area($key)]} {
      set band_area($key) 0.0
    }
    set band_area($key) [expr {$band_area($key) + double([$master getWidth]) * [$master getHeight]}]
  }
}

proc band_free_area {i j} {
  global channel_block band_free band_bin band_boxes channel_halo
  if {[info exists band_free($i,$j)]} {
    return $band_free($i,$j)
  }
  if {![info exists band_boxes]} {
    set band_boxes {}
    foreach blockage [$channel_block getBlockages] {
      set box [$blockage getBBox]
      lappend band_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$channel_block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend band_boxes [list [expr {[$box xMin] - $channel_halo}] [expr {[$box yMin] - $channel_halo}] \
        [expr {[$box xMax] + $channel_halo}] [expr {[$box yMax] + $channel_halo}]]
    }
  }
  set x0 [expr {$i * $band_bin}]
  set y0 [expr {$j * $band_bin}]
  set x1 [expr {$x0 + $band_bin}]
  set y1 [expr {$y0 + $band_bin}]
  set area [expr {double($band_bin) * $band_bin}]
  foreach box $band_boxes {
    lassign $box bx0 by0 bx1 by1
    set w [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set h [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area - double($w) * $h}]
    }
  }
  set band_free($i,$j) $area
  return $area
}

# Moves a cell to x at the lowest bin from y up that has room, and returns
# its new y.
proc band_move {inst x y} {
  global band_area band_fill band_bin column_top channel_block
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] old_x old_y
  if {$old_y >= $column_top && [info exists band_area([expr {$old_x / $band_bin}],[expr {$old_y / $band_bin}])]} {
    set key [expr {$old_x / $band_bin}],[expr {$old_y / $band_bin}]
    set band_area($key) [expr {$band_area($key) - $area}]
  }
  set i [expr {$x / $band_bin}]
  set first [expr {$y / $band_bin}]
  set last [expr {([[$channel_block getCoreArea] yMax] - $band_bin) / $band_bin}]
  set chosen $first
  for {set j $first} {$j <= $last} {incr j} {
    set used [expr {[info exists band_area($i,$j)] ? $band_area($i,$j) : 0.0}]
    if {$used + $area <= $band_fill * [band_free_area $i $j]} {
      set chosen $j
      break
    }
  }
  if {$chosen != $first} {
    set y [expr {$chosen * $band_bin + $band_bin / 2}]
  }
  if {![info exists band_area($i,$chosen)]} {
    set band_area($i,$chosen) 0.0
  }
  set band_area($i,$chosen) [expr {$band_area($i,$chosen) + $area}]
  $inst setLocation $x $y
  return $y
}

# Moves a cell into the band over a channel, from west to east (the cell's
# left edge within them): to the lowest row of 5 um bins from y up in which
# one has room, and within the row to the bin nearest the channel's middle.
# A channel's branch buffers all went to the one bin column at the middle,
# and as its bins filled they climbed to the top row: partition-route-26 had
# 105 of them packed at x = 85 to 97 um, y = 268 to 277 um, above the
# second channel, where the partition's static VSS drop peaked (1.013%).
# Returns the new y.
proc band_move_over {inst west east y} {
  global band_area band_fill band_bin channel_block
  set master [$inst getMaster]
  set width [$master getWidth]
  set area [expr {double($width) * [$master getHeight]}]
  set middle [expr {($west + $east - $width) / 2}]
  set columns {}
  for {set i [expr {$west / $band_bin}]} {$i <= ($east - $width) / $band_bin} {incr i} {
    lappend columns [list $i [expr {abs($i * $band_bin + $band_bin / 2 - $middle)}]]
  }
  set columns [lmap column [lsort -integer -index 1 $columns] {lindex $column 0}]
  set first [expr {$y / $band_bin}]
  set last [expr {([[$channel_block getCoreArea] yMax] - $band_bin) / $band_bin}]
  for {set j $first} {$j <= $last} {incr j} {
    foreach i $columns {
      set used [expr {[info exists band_area($i,$j)] ? $band_area($i,$j) : 0.0}]
      if {$used + $area <= $band_fill * [band_free_area $i $j]} {
        set x [expr {min(max($i * $band_bin + ($band_bin - $width) / 2, $west), $east - $width)}]
        if {$j != $first} {
          set y [expr {$j * $band_bin + $band_bin / 2}]
        }
        set band_area($i,$j) [expr {$used + $area}]
        $inst setLocation $x $y
        return $y
      }
    }
  }
  return [band_move $inst $middle $y]
}

# Channel of a point below the top of the columns, or "" for the band. The
# check macros stand at the back of their columns, so a channel widens at
# its foot, and every free site below the top of the columns is nearer the
# middle of its own channel than of any other. A macro pin faces its own
# channel.
proc channel_of {x y} {
  global column_top channel_west channel_east channel_count
  if {$y >= $column_top} {
    return ""
  }
  set nearest 0
  for {set channel 1} {$channel < $channel_count} {incr channel} {
    set middle [expr {($channel_west($channel) + $channel_east($channel)) / 2}]
    set best [expr {($channel_west($nearest) + $channel_east($nearest)) / 2}]
    if {abs($x - $middle) < abs($x - $best)} {
      set nearest $channel
    }
  }
  return $nearest
}

# The scan stitch orders each channel's flops on their own.
proc scan_region {x y} {
  return [channel_of $x $y]
}

proc row_cell {inst} {
  return [regexp {^g_row\\?\[\d+\\?\]\.u_row\.} [$inst getName]]
}

# Once the clock tree is built, a register or clock gate stays where the
# tree found it: in partition-route-18 the global-route stage moved
# row_write_select[5]_reg 45 um east over its channel, away from its leaf
# buffer, and sign-off read 81 ps of clock slew at its pin against 60
# (partition-signoff-3).
proc clock_sink_on_tree {inst} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# CORNER BUFFERS
# A net that climbs a channel and runs along the band to loads further east
# or west gets its repair buffer at its corner, and the band rule below
# moves that buffer over the channel, so that the detailed placer packs every
# such buffer into the band over the channel's mouth. In partition-route-20
# the tree stage added 190 long-wire buffers and 96 delay cells over the first
# channel's mouth, which took its worst 5 um bin from 13 signal pins a square
# micron and 37% of its area to 21 and 64%, and the router left 169 of its
# 275 markers in that 10 um square. A corner buffer, whose other pins have
# their median x more than corner_reach outside its channel, therefore stays
# off the mouth once the bin over the channel would pass crowding_pins: it
# goes along the band to that median x, where it splits the band leg of its
# net and adds no wire. Leaving every corner buffer off its channel
# (trial partition-route-21b) overflowed the band over the read side's
# channels at global route; with the limit (partition-route-21c) the worst
# bin over the first channel held 13.5 pins a square micron after the tree
# stage, and global route overflowed in 145 gcells (158 on route-20), 8 of
# them in the 20 by 10 um over the mouth (12), with setup at -0.014 ns
# (-0.018 ns).
# runs/partition_crowding.rst has the figures.
set corner_reach [ord::microns_to_dbu 5.0]
# crowding_pins comes from the padding's settings.
source [file join [file dirname [info script]] spread.tcl]
proc signal_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}
proc lift_x {inst x} {
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return $x
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found other_x other_y
      if {!$found} {
        lassign [[$other getInst] getLocation] other_x other_y
      }
      lappend xs $other_x
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found other_x other_y
      if {$found} {
        lappend xs $other_x
      }
    }
  }
  if {![llength $xs]} {
    return $x
  }
  set xs [lsort -integer $xs]
  set count [llength $xs]
  set middle [expr {$count % 2 ? [lindex $xs [expr {$count / 2}]] :
    ([lindex $xs [expr {$count / 2 - 1}]] + [lindex $xs [expr {$count / 2}]]) / 2}]
  set core [$::channel_block getCoreArea]
  set width [[$inst getMaster] getWidth]
  return [expr {min(max($middle - $width / 2, [$core xMin]), [$core xMax] - $width)}]
}

# PIN CHANNELS
# Asked pin by pin, the question which channels a cell's nets reach took
# 729 s of the global placement stage and 241 s of detailed placement in a
# profiled run, since every cell on the scan enable, reset and select nets
# walked all their thousands of pins. The channel of each pin is therefore
# found once a call and kept as counts per net and channel, which follow
# each lifted cell. On four databases the cells went to the same places as
# pin by pin (runs/partition_lift_speed.rst).
proc pin_channel {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [channel_of $x $y]
}

proc count_net_channels {} {
  global channel_block net_pins net_anchors pin_channel
  array unset net_pins
  array unset net_anchors
  array unset pin_channel
  foreach net [$channel_block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
      set channel [pin_channel $iterm]
      if {$channel eq ""} continue
      set pin_channel($iterm) $channel
      incr net_pins($net,$channel)
      set other [$iterm getInst]
      if {[row_cell $other] || [[$other getMaster] isBlock]} {
        incr net_anchors($net,$channel)
      }
    }
  }
}

# The signal and clock nets on a cell's pins, each once.
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# The channels that the other cells' pins on a cell's nets stand in.
proc other_channels {inst} {
  global channel_count net_pins pin_channel
  array set own {}
  foreach iterm [$inst getITerms] {
    if {[info exists pin_channel($iterm)]} {
      incr own([$iterm getNet],$pin_channel($iterm))
    }
  }
  set reached {}
  foreach net [cell_nets $inst] {
    for {set channel 0} {$channel < $channel_count} {incr channel} {
      if {$channel in $reached || ![info exists net_pins($net,$channel)]} continue
      set others $net_pins($net,$channel)
      if {[info exists own($net,$channel)]} {
        incr others -$own($net,$channel)
      }
      if {$others > 0} {
        lappend reached $channel
      }
    }
  }
  return $reached
}

# Moves a cell up into the band, where its pins stand in no channel.
proc lift_cell {inst x y} {
  global net_pins pin_channel
  foreach iterm [$inst getITerms] {
    if {[info exists pin_channel($iterm)]} {
      incr net_pins([$iterm getNet],$pin_channel($iterm)) -1
      unset pin_channel($iterm)
    }
  }
  band_move $inst $x $y
}

# Cells outside the rows that stand in a channel but are wired to another
# channel go up into the band above them, where detailed placement
# legalizes them. So do cells that no chain of cells in their channel ties
# to a row cell or a macro there: repair had put long-wire buffers between
# two band cells on the straight line between them, down in a channel, and
# each such chain took its net through the channel's mouth twice (175 cells
# wired to nothing in their own channel in partition-route-5u, 126 of them
# in the second channel, whose mouth 1,285 nets crossed). A cell tied to its
# own channel and the band stays.
# A cell in the band that is wired below it into one channel only moves
# over that channel, so that its wire drops straight down the channel: the
# global router had routed such wires down over the column first and across
# (partition-route-5). Repair, hold and clock buffers are placed on the
# straight line between their pins and legalized wherever that lands, so
# each stage that adds cells calls this before its detailed placement.
# Returns the number of cells moved.
proc lift_stray_cells {} {
  global channel_block column_top channel_west channel_east net_anchors
  set lift_y $::band_floor
  set moved 0
  set band_cells {}
  set unanchored {}
  array unset anchored
  count_net_channels
  count_band_area
  foreach inst [$channel_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[row_cell $inst]} continue
    if {[clock_sink_on_tree $inst]} continue
    lassign [$inst getLocation] x y
    set home [channel_of $x $y]
    if {$home eq ""} {
      lappend band_cells $inst
      continue
    }
    # A cell is stray if another cell's pin on one of its nets stands in
    # another channel, and anchored if a row cell's or a macro's pin on one
    # of its nets stands in its own.
    set reached [other_channels $inst]
    if {[llength [lsearch -all -inline -exact -not $reached $home]]} {
      lift_cell $inst $x $lift_y
      incr moved
      continue
    }
    set anchor 0
    foreach net [cell_nets $inst] {
      if {[info exists net_anchors($net,$home)]} {
        set anchor 1
        break
      }
    }
    if {$anchor} {
      set anchored($inst) 1
    } else {
      lappend unanchored [list $inst $home]
    }
  }
  # A cell that shares a net with an anchored cell is anchored too.
  array unset net_anchored
  foreach inst [array names anchored] {
    foreach net [cell_nets $inst] {
      set net_anchored($net) 1
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set waiting {}
    foreach entry $unanchored {
      lassign $entry inst home
      set nets [cell_nets $inst]
      set anchor 0
      foreach net $nets {
        if {[info exists net_anchored($net)]} {
          set anchor 1
          break
        }
      }
      if {$anchor} {
        set anchored($inst) 1
        foreach net $nets {
          set net_anchored($net) 1
        }
        set changed 1
      } else {
        lappend waiting $entry
      }
    }
    set unanchored $waiting
  }
  foreach entry $unanchored {
    set inst [lindex $entry 0]
    lassign [$inst getLocation] x y
    lift_cell $inst $x $lift_y
    incr moved
  }
  # Signal pins in each 5 um bin, for the corner buffers below.
  set bin [ord::microns_to_dbu 5.0]
  array unset bin_pins
  foreach inst [$channel_block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {![info exists bin_pins($key)]} {
      set bin_pins($key) 0
    }
    incr bin_pins($key) [signal_pins $inst]
  }
  set bin_limit [expr {$::crowding_pins * 25.0}]
  foreach inst $band_cells {
    lassign [$inst getLocation] x y
    set reached [other_channels $inst]
    if {[llength $reached] == 1} {
      set channel [lindex $reached 0]
      set width [[$inst getMaster] getWidth]
      set over [expr {min(max($x, $channel_west($channel)), $channel_east($channel) - $width)}]
      # A corner buffer goes along the band to the median x of its pins
      # once the bin over the channel is full of pins.
      set clocked [llength [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? 1 : [continue]}
      }]]
      set pins [signal_pins $inst]
      set target [expr {$over / $bin}],[expr {$y / $bin}]
      if {![info exists bin_pins($target)]} {
        set bin_pins($target) 0
      }
      if {!$clocked && $bin_pins($target) + $pins > $bin_limit} {
        set middle [lift_x $inst $x]
        if {$middle < $channel_west($channel) - $::corner_reach || $middle > $channel_east($channel) + $::corner_reach} {
          set over $middle
        }
      }
      if {$over != $x} {
        set source [expr {$x / $bin}],[expr {$y / $bin}]
        set target [expr {$over / $bin}],[expr {$y / $bin}]
        if {![info exists bin_pins($target)]} {
          set bin_pins($target) 0
        }
        incr bin_pins($source) -$pins
        incr bin_pins($target) $pins
        band_move $inst $over $y
        incr moved
      }
    }
  }
  return $moved
}

# A net whose loads stand in two channels or more would be routed on a tree
# whose branch points lie over the columns between them: repair_design's
# buffering of the write data drove rows 3 to 7 from one buffer, and its tree
# ran across the columns at the height of the macro pins (partition-route-2).
# Such a net gets a buffer for each channel that it reaches, in the band
# over the channel (band_move_over), which drives that channel's loads; loads in
# the driver's own channel and in the band stay on the net. Returns the
# number of buffers added.
proc split_channel_nets {master_name} {
  global channel_block column_top channel_west channel_east band_floor
  set master [[ord::get_db] findMaster $master_name]
  set band_y $band_floor
  set added 0
  count_band_area
  foreach net [$channel_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set home [channel_of $driver_x $driver_y]
    set loads [dict create]
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        set clock 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      set channel [channel_of $x $y]
      if {$channel eq "" || $channel eq $home} continue
      dict lappend loads $channel $iterm
    }
    if {$clock} continue
    if {[dict size $loads] < 2 && !([dict size $loads] == 1 && $home ne "")} continue
    dict for {channel iterms} $loads {
      set name "channel_split_$added"
      set buffer [odb::dbInst_create $channel_block $master $name]
      set output [odb::dbNet_create $channel_block "${name}_net"]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      band_move_over $buffer $channel_west($channel) $channel_east($channel) $band_y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}
