source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
add_partition_views

open_netlist $build_dir/1_synth.v
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc up_to {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# PARTITIONS BY MASTER
# Placement i is g_part[i].u_part, west to east.
set master [$db findMaster $partition_master]
set found {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  if {![regexp {g_part\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 401 "cannot read the placement index of [$inst getName]"
  }
  lappend found [list $index $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
if {[llength $partitions] != 8} {
  utl::error FLW 402 "found [llength $partitions] placements of $partition_master, not 8"
}

# OUTLINE
# Partition offsets stay on a multiple of the M5 pitch and the site width, so
# all eight placements see the same tracks. The channel is the narrowest that
# keeps that grid.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set partition_pitch [up_to [expr {$partition_width + $channel_target}] $partition_grid]
set channel [expr {$partition_pitch - $partition_width}]
set first_x [up_to $zone_west $partition_grid]
set last_x [expr {$first_x + 7 * $partition_pitch}]
set strip_width [up_to [expr {$last_x + $partition_width + $zone_east}] $partition_grid]
set band_bottom [expr {$core_margin + $partition_height}]
# The strip is 7:1, and the spine band takes the height that the partitions
# leave. At the least band of 15 um the spine's horizontal layers overflowed
# by 20,738 in a global route over the partitions' north band and the band.
set band_height [expr {max($spine_band, $strip_width / $strip_aspect - 2 * $core_margin - $partition_height)}]
set core_top [expr {$core_margin + [up_to [expr {$partition_height + $band_height}] $row_height]}]
set strip_height [expr {$core_top + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $strip_width $strip_height] \
  -core_area [list 0 $core_margin $strip_width $core_top]
source $platform_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

utl::info FLW 403 [format "strip %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, west zone %.3f um, east zone %.3f um, spine band %.3f um" \
  $strip_width $strip_height $partition_width $partition_height $channel $first_x \
  [expr {$strip_width - $last_x - $partition_width}] [expr {$core_top - $band_bottom}]]

# PARTITION PLACEMENT
set index 0
foreach inst $partitions {
  place_inst -name [$inst getName] -origin [list [expr {$first_x + $index * $partition_pitch}] $core_margin] \
    -orientation R0 -status FIRM
  incr index
}
check_macro_placement

# ROWS
# Rows stay in the end zones and the spine band. The pieces that cut_rows
# leaves in the channels are removed.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
set channels {}
for {set index 0} {$index < 7} {incr index} {
  set west_edge [expr {$first_x + $index * $partition_pitch + $partition_width}]
  lappend channels [list $west_edge [expr {$west_edge + $channel}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $band_bottom} continue
  foreach edges $channels {
    lassign $edges west east
    if {[microns [$box xMin]] >= $west - 1e-3 && [microns [$box xMax]] <= $east + 1e-3} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# CHANNELS
# Plain channels carry routing only.
foreach edges $channels {
  lassign $edges west east
  create_blockage -region [list $west $core_margin $east $band_bottom]
}

# PINS
# Host DMA on the west edge, the flash back end on the east edge, clock, reset
# and scan enable at the north centre. Buses keep their bit order.
set centre [expr {$strip_width / 2.0}]
set half_span [expr {$north_pin_span / 2.0}]
set_io_pin_constraint -region left:* -pin_names {in_valid in_ready in_last in_data[*] in_desc[*] scan_in[*]}
set_io_pin_constraint -region right:* -pin_names {drain_valid drain_ready out_valid out_ready out_first out_last out_err out_data[*] out_desc[*] scan_out[*]}
set_io_pin_constraint -region top:[expr {$centre - $half_span}]-[expr {$centre + $half_span}] -pin_names {clk rst_n scan_en}
set_io_pin_constraint -group -order -pin_names {in_data[*]}
set_io_pin_constraint -group -order -pin_names {in_desc[*]}
set_io_pin_constraint -group -order -pin_names {out_data[*]}
set_io_pin_constraint -group -order -pin_names {out_desc[*]}
place_pins -hor_layers $edge_pin_layer -ver_layers $north_pin_layer -min_distance 2 -min_distance_in_tracks -corner_avoidance 20

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master_name -endcap_master $tap_master_name \
  -halo_width_x $row_halo -halo_width_y $row_halo

# GATES
# The constraint check runs ahead of the scan swap, because scan inputs stay
# open until the chains are stitched.
check_constrained

# SCAN FLOPS
source flow/scan/insert.tcl

# STAGE REGISTERS BY CONNECTION
# Registers are found from the partition pins that they drive or are driven
# by, through at most a few buffers, inverters and merge gates.
proc partition_pins {inst patterns} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins $iterm
        break
      }
    }
  }
  return $pins
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc registers_after {iterms depth} {
  set found {}
  set front $iterms
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next $output }
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

proc registers_before {iterms depth} {
  set found {}
  set front $iterms
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set inst [$source getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend next $input }
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

set ingress_pins {ing_* cfg_*}
set egress_pins {egr_valid egr_first egr_last egr_err egr_desc* egr_data*}
set report_pins {egr_page_ready egr_page_sectors* egr_page_buffered}
set trace_depth 8

# Each stage drives the ingress pins of the partitions after it and takes
# the merged egress outputs of the partitions before it.
proc stage_registers {before after} {
  global partitions ingress_pins egress_pins trace_depth
  set ingress {}
  foreach index $after {
    lappend ingress {*}[registers_before [partition_pins [lindex $partitions $index] $ingress_pins] $trace_depth]
  }
  set egress {}
  foreach index $before {
    lappend egress {*}[registers_after [partition_pins [lindex $partitions $index] $egress_pins] $trace_depth]
  }
  return [list [lsort -unique $ingress] [lsort -unique $egress]]
}

lassign [stage_registers {3 4 5} {6 7}] ingress_56 egress_56
lassign [stage_registers {0 1 2} {3 4 5}] ingress_23 egress_23
lassign [stage_registers {6 7} {0 1 2}] west_stage east_stage

# A stage also carries the own lines of the partitions beyond the next stage.
proc data_pins {registers} {
  return [lmap inst $registers { $inst findITerm D }]
}
set ingress_23 [lsort -unique [concat $ingress_23 [registers_before [data_pins $ingress_56] $trace_depth]]]
set stage_23 [concat $ingress_23 $egress_23]
set stage_56 [concat $ingress_56 $egress_56]

# The end zones hold the units whole: the router and the configuration
# registers by name, with the router's output registers that feed partitions
# 0 to 2 and the first spine stage, and the arbiter by name with its credit
# registers, the east egress stage and the registers behind the east edge's
# outputs.
proc registers_named {patterns} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set east_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match {out_*} [$bterm getName]] || [$bterm getName] eq "drain_ready"} {
    lappend east_ports $bterm
  }
}
set west_stage [lsort -unique [concat $west_stage \
  [registers_named {u_router.* u_config.*}] \
  [registers_before [data_pins $ingress_23] $trace_depth]]]
set east_stage [lsort -unique [concat $east_stage \
  [registers_named {u_arbiter.* arbiter_credit*}] \
  [registers_before $east_ports $trace_depth]]]
set mid_strip {}
foreach index {0 1 2 3} {
  lappend mid_strip {*}[registers_after [partition_pins [lindex $partitions $index] $report_pins] $trace_depth]
}
foreach index {4 5 6 7} {
  lappend mid_strip {*}[registers_after [partition_pins [lindex $partitions $index] ing_credit] $trace_depth]
}
foreach index {0 1 2} {
  lappend mid_strip {*}[registers_before [partition_pins [lindex $partitions $index] {egr_credit}] $trace_depth]
}

# STAGE REGIONS
# Each group of stage registers is held to its place in the plan: the spine
# stages in the band over their channels, the mid-strip control registers at
# the centre, and the router and arbiter in their zones.
proc channel_centre {index} {
  global channels
  lassign [lindex $channels $index] west east
  return [expr {($west + $east) / 2.0}]
}

# Each region is a fence with one group. A cell that is already in a group
# stays there.
proc make_region {name west south east north members} {
  global block
  if {![llength $members]} {
    utl::error FLW 404 "region $name: no cells found"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $west] [ord::microns_to_dbu $south] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $north]
  set group [odb::dbGroup_create $region $name]
  set added 0
  foreach inst $members {
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr added
  }
  utl::info FLW 405 [format "region %s: %d cells in %.1f..%.1f x %.1f..%.1f um" \
    $name $added $west $east $south $north]
}

# The band stages are too small for the placer's fences, so their registers
# are set out in their box in name order, every other slot along each row,
# and held fixed through global placement. Detailed placement then clears
# them of the taps.
proc preplace {name west south east north registers} {
  global row_height site_width
  if {![llength $registers]} {
    utl::error FLW 404 "stage $name: no registers found"
  }
  set registers [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
  set slot [expr {2 * [ord::dbu_to_microns [[[lindex $registers 0] getMaster] getWidth]]}]
  set per_row [expr {int(($east - $west) / $slot)}]
  set rows [expr {int(($north - $south) / $row_height)}]
  if {$per_row * $rows < [llength $registers]} {
    utl::error FLW 406 "stage $name: [llength $registers] registers do not fit in $rows rows of $per_row"
  }
  set row_orient {}
  foreach row [[ord::get_db_block] getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set index 0
  foreach inst $registers {
    set row [expr {$index / $per_row}]
    set column [expr {$index % $per_row}]
    set x [up_to [expr {$west + $column * $slot}] $site_width]
    set y [expr {$south + $row * $row_height}]
    $inst setOrient [dict get $row_orient [ord::microns_to_dbu $y]]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    incr index
  }
  utl::info FLW 405 [format "stage %s: %d registers set out in %.1f..%.1f x %.1f..%.1f um" \
    $name [llength $registers] $west $east $south $north]
}

# The logic in front of a zone's registers goes with them, up to the cells
# wired to a partition pin, which stay at their drops.
proc touches_partition {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc logic_before {registers depth} {
  set found {}
  set front [lmap inst $registers { $inst findITerm D }]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set inst [$source getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
        if {[dict exists $found [$inst getName]] || [touches_partition $inst]} continue
        dict set found [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

set band_rows [expr {$band_bottom + $row_halo}]
set half_stage [expr {$stage_region_width / 2.0}]
set half_mid [expr {$mid_region_width / 2.0}]
preplace spine_23 [expr {[channel_centre 2] - $half_stage}] $band_rows \
  [expr {[channel_centre 2] + $half_stage}] $core_top $stage_23
preplace spine_56 [expr {[channel_centre 5] - $half_stage}] $band_rows \
  [expr {[channel_centre 5] + $half_stage}] $core_top $stage_56
preplace mid_strip [expr {[channel_centre 3] - $half_mid}] $band_rows \
  [expr {[channel_centre 3] + $half_mid}] $core_top $mid_strip

# RESET COPIES AND PARTITION DROPS
# Left free, the placer pulled the zone copies of the reset to the west end
# and the last credit registers of partitions 3 to 7 to the
# arbiter, a millimetre from their pins. Each zone copy is set out midway
# between the rst_n pins of its two partitions, each half copy midway between
# its two zone copies, and the last credit registers over their
# partition's pins.
proc pin_x {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum [expr {$sum + $x}]
  }
  return [expr {[ord::dbu_to_microns [expr {round($sum / [llength $iterms])}]]}]
}

# A register that a spine stage has already set out stays there. A stage
# whose registers are not found at all stops the floorplan.
proc preplace_at {name centre registers} {
  global band_rows core_top
  set half_width 10.0
  if {![llength $registers]} {
    utl::error FLW 408 "stage $name: no register found"
  }
  set free [lmap inst $registers { expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst} }]
  if {![llength $free]} {
    utl::info FLW 407 "stage $name: its registers are already set out with a spine stage"
    return
  }
  preplace $name [expr {$centre - $half_width}] $band_rows [expr {$centre + $half_width}] $core_top $free
}

set zone_x {}
set zone_copies {}
for {set zone 0} {$zone < 4} {incr zone} {
  set pins [concat [partition_pins [lindex $partitions [expr {2 * $zone}]] rst_n] \
    [partition_pins [lindex $partitions [expr {2 * $zone + 1}]] rst_n]]
  lappend zone_x [pin_x $pins]
  set copy [registers_named [list "g_reset_zone*$zone*.rst_copy_reg"]]
  lappend zone_copies $copy
  preplace_at reset_zone_$zone [lindex $zone_x end] $copy
}
# A half copy is found by what it drives, not by its name: synthesis names a
# register after a net that it drives, and a half copy that also clears a
# unit's port register takes the name of that unit's port
# (u_router.rst_early_n_reg for rst_half[0], u_arbiter.rst_early_n_reg for
# rst_half[1]). The D pins of its two zone copies come from it through
# inverters and buffers only.
proc reset_half_of {half copies} {
  set found [registers_before [data_pins $copies] 4]
  if {[llength $found] != 1} {
    utl::error FLW 409 "reset half $half: [llength $found] registers drive its zone copies' D pins, not 1"
  }
  utl::info FLW 410 "reset half $half: [[lindex $found 0] getName]"
  return $found
}
# The inverter that gives the half copy's true output to its zone copies also
# clears the unit's port registers, and left free the placer pulled it to
# those registers: in a trial the arbiter's half copy at 1,601 um reached
# g_reset_zone[2]'s copy at 809 um through an inverter at 2,101 um, -0.61 ns
# at SS. That logic goes in the row above its half copy.
for {set half 0} {$half < 2} {incr half} {
  set copies [concat [lindex $zone_copies [expr {2 * $half}]] [lindex $zone_copies [expr {2 * $half + 1}]]]
  set centre [expr {([lindex $zone_x [expr {2 * $half}]] + [lindex $zone_x [expr {2 * $half + 1}]]) / 2.0}]
  preplace_at reset_half_$half $centre [reset_half_of $half $copies]
  set logic [logic_before $copies 4]
  if {[llength $logic]} {
    preplace reset_half_${half}_logic [expr {$centre - 10.0}] [expr {$band_rows + $row_height}] \
      [expr {$centre + 10.0}] $core_top $logic
  }
}
# The earlier registers of the same delay lines are spread evenly between
# the drop and the east zone, first stage nearest the arbiter.
set east_zone_edge [expr {$last_x + $partition_width + $row_halo}]
foreach index {3 4 5 6 7} {
  set pins [partition_pins [lindex $partitions $index] {egr_credit}]
  set drop_x [pin_x $pins]
  preplace_at drop_$index $drop_x [registers_before $pins $trace_depth]
  set stages 0
  while {[llength [registers_named [list "g_part*$index*.credit_line*$stages*_reg"]]]} {
    incr stages
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$east_zone_edge - ($stage + 1) * ($east_zone_edge - $drop_x) / ($stages + 1)}]
    preplace_at line_${index}_$stage $x [registers_named [list "g_part*$index*.credit_line*$stage*_reg"]]
  }
}

# Registers set out above stay out of the zone fences, and so does the logic
# in front of them.
proc unplaced {registers} {
  return [lmap inst $registers { expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst} }]
}
set west_stage [unplaced $west_stage]
set east_stage [unplaced $east_stage]

set logic_depth 16
make_region west_zone 0 $core_margin [expr {$first_x - $row_halo}] $core_top \
  [concat $west_stage [logic_before $west_stage $logic_depth]]
make_region east_zone [expr {$last_x + $partition_width + $row_halo}] $core_margin $strip_width $core_top \
  [concat $east_stage [logic_before $east_stage $logic_depth]]

save_stage 2_floorplan
