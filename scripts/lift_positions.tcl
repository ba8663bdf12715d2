# Lifts the stray cells of a partition database with a given copy of the
# channel procedures and writes every cell's name and place, so that two
# versions of the procedures can be compared on the same database.
#   LIFT_DB=... LIFT_TREE=0|1 LIFT_CHANNELS=.../channels.tcl LIFT_OUT=positions.txt \
#   openroad -no_init -threads 2 -exit scripts/lift_positions.tcl
# channels.tcl sources spread.tcl from its own folder.
source flow/wcb_partition/setup.tcl
source flow/lib/design.tcl
read_libraries
read_db $::env(LIFT_DB)
set ::clock_tree_built $::env(LIFT_TREE)
source $::env(LIFT_CHANNELS)
set block [ord::get_db_block]
set shapeless 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {![lindex [$iterm getAvgXY] 0]} {
      incr shapeless
    }
  }
}
puts "connected pins without a shape: $shapeless"
set start [clock milliseconds]
set moved [lift_stray_cells]
puts "lifted or moved $moved cells in [expr {([clock milliseconds] - $start) / 1000.0}] s"
set out [open $::env(LIFT_OUT) w]
foreach inst [$block getInsts] {
  puts $out "[$inst getName] [$inst getLocation]"
}
close $out
