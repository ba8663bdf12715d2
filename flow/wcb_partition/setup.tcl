source [file join [file dirname [info script]] .. lib platform.tcl]

# DESIGN
set design_name wcb_partition
set build_dir build/wcb_partition
set sdc_file constraints/wcb_partition.sdc
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46}
set synth_blackboxes {}
set vts {R}
set clock_period_ps 1176
# The make passes its THREADS setting, which the stage stamps record; a
# session started by hand runs at 6.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set corners {ss ff}

# FLOORPLAN
# The core is sized for 50% utilization from the synthesized cell area
# (flops counted as their scan twins), the taps and the macros. At the
# specification's 54% the channels were 23.5 um wide and global routing
# overflowed in them and over the columns between them (partition-route-5). The macro
# columns set the height below the north band, and the channels between
# facing columns take up the rest of the width.
set core_utilization 0.50
set north_band_height 60.0
set check_clearance 2.0             ;# free rows between check and data macro
set core_margin 1.08                ;# die edge to core, 20 sites and 4 rows
set macro_halo 2.0
set macro_pin_layer M4               ;# the fakerams' signal pins
set macro_exit_layer M5              ;# the track that crosses each pin
set min_channel_width 18.0          ;# 14 um of rows between two halos
set tap_area_estimate_pct 0.4       ;# taps and end caps over the core

set data_macro fakeram_256x128
set check_macro fakeram7_256x32
set directory_macro fakeregfile_32x46

# PINS
# West to east in the order of the partition port table, bit 0 first, with
# clk on the track nearest the middle of the edge.
set pin_layer M5
set pin_depth 0.5
set pin_edge_clearance 4.0
set pin_order {
  ing_desc_valid ing_desc ing_sel ing_data_valid ing_data ing_bad ing_credit
  cfg_flush cfg_inject
  egr_credit egr_page_ready egr_page_sectors egr_page_buffered
  egr_valid egr_first egr_last egr_err egr_desc egr_data
  clk rst_n scan_en scan_in scan_out
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# POWER GRID
# Straps run north to south over the macros and land on their M4 supply
# pins. Centres sit on M5 tracks: VDD on the first, VSS four tracks east.
set rail_width 0.018
set row_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.376               ;# 112 M5 tracks
set strap_first_track 30

# PLACEMENT
# At 0.60 the placer stopped spreading the band's cells at that density and
# left the band's east 46 um empty, while the middle, where the four channel
# buses meet the assembler, overflowed (partition-route-8). At 0.45 the band's
# cells cover its width.
set place_density 0.45

# SCAN
set scan_chains 8
