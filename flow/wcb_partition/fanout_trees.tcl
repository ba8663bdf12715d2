# HIGH-FANOUT TREES
# The scan enable reaches every scan flop and clock gate, and a few control
# registers (the read-mux selects, the reset) drive hundreds of loads. Each
# such net gets a tree before repair_design, which would chain it. Clock nets
# are left to the clock tree stage.
source flow/lib/fanout_tree.tcl
set fanout_tree_threshold 64

proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
      return 1
    }
  }
  return 0
}

# Loads behind the buffers that synthesis put on the net count too.
proc leaf_loads {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

set block [ord::get_db_block]
set wide_nets [list [[$block findBTerm scan_en] getNet]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_master [[$driver getInst] getMaster]
  if {[string match BUF* [$driver_master getName]] || [$driver_master isBlock]} continue
  set loads [leaf_loads $net]
  if {$loads >= $fanout_tree_threshold && ![is_clock_net $net]} {
    lappend wide_nets $net
  }
}
set index 0
foreach net $wide_nets {
  set name [$net getName]
  lassign [build_fanout_tree $net fanout_tree_$index] removed depth
  utl::info FLW 230 "fanout tree on $name: $depth levels, $removed earlier buffers removed"
  incr index
}
