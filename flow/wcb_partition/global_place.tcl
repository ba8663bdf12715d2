source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl
source flow/lib/report.tcl

open_stage 3_pdn

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan/stitch.tcl

# GATES
estimate_parasitics -placement
check_constrained
check_macro_placement
global_connect
check_supplies 0

report_stage 4_gpl
save_stage 4_gpl
