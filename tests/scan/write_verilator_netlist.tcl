read_db $::env(DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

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

# PORT NAMES
# A net that keeps a port's name after leaving that port is written under the
# port's name, which joins it to the port in the netlist.
set joined {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    lappend joined [$net getName]
  }
}
if {[llength $joined]} {
  error "[llength $joined] nets named like a port they are not on: [join $joined {, }]"
}

# INSTANCE NAMES
# Verilator rejects an instance named like a net of its module, as the
# resizer names its buffers, so such instances take a suffix in this netlist.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set suffix 0
  while {[$block findInst "${name}_cell$suffix"] ne "NULL" || [$block findNet "${name}_cell$suffix"] ne "NULL"} {
    incr suffix
  }
  $inst rename "${name}_cell$suffix"
  incr renamed
}
puts "renamed $renamed instances named like nets"

write_verilog $::env(NETLIST)
