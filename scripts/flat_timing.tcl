source flow/beckum_wcb/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
file delete {*}[glob -nocomplain $out/*]

proc stop {reason} {
  global mode corner out
  set handle [open $out/summary.txt w]
  puts $handle "error $reason"
  close $handle
  puts "FAIL flat timing $mode $corner: $reason"
  exit 1
}

# INPUTS
set inputs [dict create \
  top_netlist $::env(TOP_NETLIST) \
  partition_netlist $::env(PARTITION_NETLIST) \
  top_spef $::env(TOP_SPEF) \
  partition_spef $::env(PARTITION_SPEF)]
dict for {name path} $inputs {
  if {![file readable $path]} {
    stop "cannot read $name $path"
  }
}
set clocks $::env(CLOCKS)
if {$mode ni {func shift} || [string tolower $corner] ni [array names corner_tag] || $clocks ni {propagated ideal}} {
  stop "unknown mode $mode, corner $corner or clocks $clocks"
}

# LIBRARIES
# Only the flavours that the netlists use are read.
set flavours {}
foreach netlist [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)] {
  set handle [open $netlist]
  foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\s} [read $handle]] {
    dict set flavours $flavour 1
  }
  close $handle
}
sta::set_thread_count 4
suppress_msg 1212
foreach lib [concat [cell_libs [string tolower $corner] [dict keys $flavours]] [macro_libs $macros]] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $design_name

set leaves 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend missing [get_full_name $inst]
  }
}
if {[llength $missing]} {
  stop "[llength $missing] instances have no Liberty cell, first [lrange $missing 0 2]"
}

set placements [lsort [lmap cell [get_cells -filter "ref_name == $partition_master" *] { get_full_name $cell }]]
if {[llength $placements] != 8} {
  stop "found [llength $placements] instances of $partition_master, not 8"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach placement $placements {
  read_spef -path $placement $::env(PARTITION_SPEF)
}
report_parasitic_annotation > $out/annotation.txt
set handle [open $out/annotation.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation summary"
}

# CONSTRAINTS
# The top's SDC reads the mode from a Tcl global and the partition's from the
# environment, so both are set, as sign-off sets them.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_CORNER) $corner
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
source $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WHOLE DESIGN
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
report_checks -path_delay max -digits 1 > $out/worst_setup.rpt
report_checks -path_delay min -digits 1 > $out/worst_hold.rpt

# PARTITION BOUNDARIES
# Every partition input goes into a register and every output comes from
# one, so paths through the inputs end inside and paths through the outputs
# start inside. An endpoint inside a placement is reached through its own
# inputs only, so one search serves all inputs. Outputs of several
# placements meet at the merge slices, so each placement is searched alone.
set clock_port clk
set data_inputs {}
set pin_list [open $out/pins.txt w]
foreach placement $placements {
  foreach pin [get_pins -of_objects [get_cells $placement]] {
    set direction [get_property $pin direction]
    puts $pin_list "$placement $direction [get_full_name $pin]"
    if {$direction eq "input" && [get_property $pin name] ne $clock_port} {
      lappend data_inputs $pin
      lappend inputs_of($placement) $pin
    } elseif {$direction eq "output"} {
      lappend outputs_of($placement) $pin
    }
  }
}
close $pin_list

set path_limit 100000
foreach delay {max min} {
  report_checks -through $data_inputs -path_delay $delay -group_path_count $path_limit \
    -endpoint_path_count 1 -format json > $out/into_$delay.json
  foreach placement $placements {
    set index [lsearch -exact $placements $placement]
    report_checks -through $outputs_of($placement) -path_delay $delay -group_path_count $path_limit \
      -endpoint_path_count 1 -format json > $out/out_of_${index}_$delay.json
  }
}

# PORT BUDGETS
# A pin that the searches above left out, because a worse pin of the same
# placement won its endpoint, gets a search of its own.
set means {}
if {$mode eq "func"} {
  set covered {}
  foreach file [glob $out/into_max.json $out/out_of_*_max.json] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match names} [regexp -all -inline {"hier_pins": \[((?:\s*"[^"]*",?)*)\s*\]} $text] {
      foreach {quoted name} [regexp -all -inline {"([^"]*)"} $names] {
        dict set covered $name 1
      }
    }
  }
  set count 0
  foreach placement $placements {
    foreach pin [concat $inputs_of($placement) $outputs_of($placement)] {
      if {![dict exists $covered [get_full_name $pin]]} {
        report_checks -through $pin -path_delay max -format json > $out/extra_[incr count]_max.json
      }
    }
  }

  # The budgets count from the mean clock arrival at each placement's own
  # registers, which is zero with ideal clocks.
  foreach placement $placements {
    set sum 0.0
    set registers 0
    foreach pin [all_registers -clock_pins] {
      if {[string first "$placement/" [get_full_name $pin]] != 0} continue
      if {$clocks eq "propagated"} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set sum [expr {$sum + ($early + $late) / 2.0}]
      }
      incr registers
    }
    if {!$registers} {
      stop "$placement has no registers"
    }
    lappend means $placement [expr {$sum / $registers}]
  }
}

# SUMMARY
set handle [open $out/summary.txt w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "clocks $clocks"
puts $handle "partition_spef $::env(PARTITION_SPEF)"
puts $handle "period_ps [get_property [get_clocks clk] period]"
puts $handle "instances $leaves"
puts $handle "unannotated $unannotated"
puts $handle "setup_wns_ps $setup_wns"
puts $handle "setup_tns_ps $setup_tns"
puts $handle "hold_wns_ps $hold_wns"
puts $handle "hold_tns_ps $hold_tns"
foreach placement $placements {
  puts $handle "placement [lsearch -exact $placements $placement] $placement"
}
foreach {placement mean} $means {
  puts $handle "mean_clock_ps $placement $mean"
}
puts $handle "complete"
close $handle
puts [format "flat timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
