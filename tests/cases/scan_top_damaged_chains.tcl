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

# The top's flops from scan_in to the first partition
proc first_segment {block chain} {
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
# The scan input of the 20th top flop of chain 2 is left open.
set flops [first_segment $block 2]
if {[llength $flops] < 21} {
  error "chain 2 has [llength $flops] top flops before the first partition"
}
set cut [lindex $flops 20]
[$cut findITerm SI] disconnect
puts "cut the scan input of [$cut getName] on chain 2"

# BYPASS
# On chain 6 the first top flop from the 20th on that feeds the next one
# directly is skipped, so the chain is one flop short.
set flops [first_segment $block 6]
for {set index 20} {$index < [llength $flops] - 1} {incr index} {
  set skipped [lindex $flops $index]
  set next [lindex $flops [expr {$index + 1}]]
  set output [[$skipped findITerm QN] getNet]
  if {[[$next findITerm SI] getNet] eq $output} break
}
if {$index >= [llength $flops] - 1} {
  error "chain 6 has no directly linked top flops to bypass"
}
set bypass [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $bypass
puts "bypassed [$skipped getName] on chain 6"
