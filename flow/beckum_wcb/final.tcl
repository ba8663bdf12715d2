source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/extract.tcl
source flow/lib/markers.tcl
add_partition_views

# The post-route ECO swapped cells to LVT and SLVT.
lappend vts L SL
open_stage 8_vt 1

# ROUTER MARKERS
# The ECO stage's reroute is the level's last detailed route; the stages
# after it only swap cells of one footprint and add fill.
gate_router_markers $build_dir/reports/8_eco_drc.rpt ECO

# FILL
# Fill of each flavour, since the filler next to a cell must match its
# implant layer (DPL-0050 with RVT fill alone next to the ECO's LVT cells).
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# NAMES
# A net that shares a cell's name cannot be written to the Verilog netlist.
# Sign-off's netlist reader stopped on fanout_tree_0_l0_0 in
# partition-route-14, whose fanout trees named buffer and net alike. The
# trees now name their nets apart, and any other such net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      utl::error FLW 901 "cannot rename net $name: $new_name exists"
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 902 "$renamed nets that shared a name with a cell renamed"

# OUTPUTS
# The DEF feeds the GDS stream and the netlist the hand-off views.
save_stage 9_final
write_def $build_dir/9_final.def

# ROUTER PATCHES
# The router's minimum-area and corner patches must reach the DEF. An
# extraction in a session that saved the database afterwards dropped all
# 95,633 of partition-route-19's, and sign-off found about 20,000 V1
# enclosure and 21,000 M2 minimum-area errors where they had stood.
set handle [open $build_dir/9_final.def]
set patches [regexp -all {\) RECT \(} [read $handle]]
close $handle
if {!$patches} {
  utl::error FLW 907 "$build_dir/9_final.def holds no router patch"
}
utl::info FLW 906 "$patches router patches in the DEF"
write_verilog $build_dir/9_final.v
write_verilog -include_pwr_gnd $build_dir/9_final_pg.v

# REPORT
# Timing is reported on the extracted layout, the partitions through their
# timing views.
set_propagated_clock [all_clocks]
extract_layout $build_dir/9_final.spef
utl::info FLW 905 "extracted: [slack_summary]"
report_stage 9_final
report_functional_timing 9_final
