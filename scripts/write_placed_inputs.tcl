source $::env(FLOW_SETUP)
source flow/lib/design.tcl

set database $::env(PLACED_DB)
if {![file readable $database]} {
  error "cannot read $database"
}
read_libraries
read_db $database
source $platform_rc

# NETLIST
# Taps, fill and decap stay out, as in a sign-off layout netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)

# PARASITICS
# Placement estimates from the platform's layer RC stand in for extraction.
# With both corners loaded, the tool writes one file for each and adds _ss or
# _ff to the name.
estimate_parasitics -placement -spef_file $::env(SPEF_STEM).spef
