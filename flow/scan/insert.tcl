set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# odb cannot swap masters whose pins differ, so each flop is rebuilt under
# its own name as its scan twin and given back its nets. SI stays open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> base suffix]} continue
  if {![info exists scan_twin($base)]} {
    utl::error FLW 201 "no scan twin for $master_name"
  }
  set twin [[ord::get_db] findMaster $scan_twin($base)_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 202 "scan twin $scan_twin($base)_$suffix is not loaded"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# NON-SCAN FLOPS
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  utl::error FLW 203 "[llength $left] flops have no scan twin:\n[join [lrange $left 0 19] \n]"
}
utl::info FLW 204 "$swapped flops swapped to scan flops"
