source [file join [file dirname [info script]] .. lib platform.tcl]

# DESIGN
set design_name beckum_wcb
set build_dir build/beckum_wcb
set sdc_file constraints/beckum_wcb.sdc
# The partition's wrappers name the kit's memories, so their views are read
# although the top places none of them.
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46}
set synth_blackboxes {wcb_partition}
set vts {R}
set clock_period_ps 1176
# Every stage, its detailed routes included, runs at the make's TOP_THREADS
# (FLOW_THREADS in the stage's environment); the count is in each stage's
# stamp, so that a run repeats.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set corners {ss ff}

# PARTITION VIEWS
# Abstract LEF and one Liberty view per corner, each written in a session of its own.
set partition_views build/wcb_partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set partition_master wcb_partition

# FLOORPLAN
# Sizes are derived in the top floorplan notes. The outline follows from the partition master.
set spine_band 15.0             ;# least north band over the partitions
set strip_aspect 7.0            ;# strip length over height
set channel_target 8.0          ;# plain channel between partitions
set zone_west 85.0              ;# router, configuration registers, in_ pins
set zone_east 85.0              ;# arbiter, egress FIFO, out_ and drain_ pins
set row_halo 1.08               ;# rows kept clear of partition edges
set partition_grid 0.432        ;# a multiple of the M5 pitch and the site width
set core_margin 0.54            ;# two rows, so the outer rails keep their vias
set stage_region_width 60.0     ;# spine stage region, centred on its channel
set mid_region_width 60.0       ;# mid-strip control registers, centred on the strip

# PINS
set edge_pin_layer M4
set north_pin_layer M5
set north_pin_span 20.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# POWER GRID
set rail_width 0.018
set row_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set mesh_pitch 50.0             ;# M9, where the bumps land
set mesh_pitch_m8 12.5          ;# feeds the partitions' M5 straps every 12.5 um
set mesh_width 1.6
set mesh_pair_gap 2.4
set mesh_offset_m8 14.0         ;# puts one VDD and VSS pair inside the spine band
set mesh_offset_m9 20.0
set mesh_cut_pitch 0.114        ;# V5 to V8 at the widest of their spacing rules

# SCAN
set scan_chains 8

# PLACEMENT
set place_density 0.60
set setup_margin_ns 0.0
# The partition views' input pins carry no slew limit, so repair_design
# left an 830 um wire to partition 0's egr_credit unbuffered (4.6 ns of
# slew at the pin). Wires are cut at this length whatever the pins' limits.
set max_wire_um 200

# PARTITION VIEWS IN EVERY SESSION
# The library reads only the kit's macro views, so the partition's own views
# are added to its two readers.
proc add_partition_views {} {
  rename ::read_libraries ::read_kit_libraries
  proc ::read_libraries {} {
    global corners corner_tag partition_views partition_master
    read_kit_libraries
    foreach corner $corners {
      read_liberty -corner $corner $partition_views/${partition_master}_$corner_tag($corner).lib
    }
  }
  rename ::read_physical_views ::read_kit_physical_views
  proc ::read_physical_views {} {
    global partition_views partition_master
    read_kit_physical_views
    read_lef $partition_views/$partition_master.lef
  }
}

# FUNCTIONAL TIMING
# The stage report times scan_en free. This one holds it at 0, as func does.
proc report_functional_timing {name} {
  global build_dir
  set_case_analysis 0 [get_ports scan_en]
  set report $build_dir/reports/${name}_func.rpt
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 3 > $report
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 3 >> $report
  set handle [open $build_dir/reports/${name}_func.summary w]
  puts $handle [format "func_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $handle [format "func_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $handle [format "func_hold_wns_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  close $handle
  unset_case_analysis [get_ports scan_en]
}
