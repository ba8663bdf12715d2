read_db $::env(PARTITION_DB)
set block [ord::get_db_block]

# The scan input of the next flop on a net, through buffers the resizer added
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [next_scan_input $output]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set iterm [next_scan_input $net]] ne ""} {
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# CUT
# The scan input of the 500th flop of chain 1 is left open.
set cut [lindex [chain_flops $block 1] 500]
[$cut findITerm SI] disconnect
puts "cut the scan input of [$cut getName] on chain 1"

# BYPASS
# On chain 5 the first flop from the 500th on that feeds the next one
# directly is skipped, so the chain is one flop short.
set flops [chain_flops $block 5]
for {set index 500} {$index < [llength $flops] - 1} {incr index} {
  set skipped [lindex $flops $index]
  set next [lindex $flops [expr {$index + 1}]]
  set output [[$skipped findITerm QN] getNet]
  if {[[$next findITerm SI] getNet] eq $output} break
}
if {$index >= [llength $flops] - 1} {
  error "chain 5 has no directly linked flops to bypass"
}
set bypass [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $bypass
puts "bypassed [$skipped getName] on chain 5"

write_verilog $::env(NETLIST)
