read_db $::env(PARTITION_DB)

# PHYSICAL-ONLY CELLS
# Fill, decap and tap cells carry no signal. A final database holds about
# 960,000 of them, which took the shift simulation past its time-out, so
# this netlist leaves them out; the database is not written back.
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
    odb::dbInst_destroy $inst
    incr left_out
  }
}
puts "left out $left_out fill, decap and tap cells"

write_verilog $::env(NETLIST)
