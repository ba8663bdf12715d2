source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl

open_stage 8_drt 1

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# OUTPUTS
# The DEF feeds the GDS stream and the netlist the hand-off views. Both are
# written before any parasitic extraction.
report_stage 9_final
save_stage 9_final
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v
write_verilog -include_pwr_gnd $build_dir/9_final_pg.v
