# SCAN INPUTS IN FUNCTIONAL MODE
# The partition's SDC holds scan_en at 0 in functional mode and sets a false
# path from the scan_in ports there. This check proves, on a routed
# database, what that exception rests on:
#   1. every pin that a scan_in port reaches, through buffers, delay cells
#      and inverters, is the SI pin of a scan flop;
#   2. each such flop's SE pin is driven from the scan_en port through
#      buffers, delay cells and an even number of inverters, and nothing else;
#   3. with SE at 0, the flop's next state from its Liberty function does not
#      depend on SI.
# Inputs (environment): DB, the database; LIBERTY_FILES, the Liberty files
# that hold the scan flops; PORT_PREFIX (default scan_in); DAMAGE, an
# optional Tcl file sourced after the database is read (the check's own bad
# case). Prints one FAIL line for each fault and exits 1 on any, or on a
# missing input.

proc fail_now {text} {
  puts "FAIL scan-func: $text"
  exit 1
}

foreach name {DB LIBERTY_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
if {![file exists $::env(DB)]} {
  fail_now "no database $::env(DB)"
}
set prefix [expr {[info exists ::env(PORT_PREFIX)] ? $::env(PORT_PREFIX) : "scan_in"}]

read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

set faults 0
proc fault {text} {
  global faults
  puts "FAIL scan-func: $text"
  incr faults
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV)} $master_name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# 1. FORWARD FROM EACH SCAN INPUT
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match "${prefix}\\\[*" [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend ports $bterm
  }
}
if {![llength $ports]} {
  fail_now "no input port named ${prefix}\[...\]"
}
array set flops {}
foreach bterm $ports {
  set pending [list [$bterm getNet]]
  set reached 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach other [$net getBTerms] {
      if {$other ne $bterm} {
        fault "[$bterm getName] reaches port [$other getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master_name]} {
        lappend pending [output_net $inst]
      } elseif {[string match SDF* $master_name] && $pin eq "SI"} {
        set flops([$inst getName]) $inst
        incr reached
      } else {
        fault "[$bterm getName] reaches [$inst getName]/$pin ($master_name)"
      }
    }
  }
  if {!$reached} {
    fault "[$bterm getName] reaches no scan flop"
  }
}

# 2. BACK FROM EACH FLOP'S SCAN ENABLE
set masters {}
foreach name [array names flops] {
  set inst $flops($name)
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $masters} {
    lappend masters $master_name
  }
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  set steps 0
  set source ""
  while {$net ne "NULL" && $steps < 64} {
    incr steps
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {![is_repeater $driver_master]} {
      set source "[$driver_inst getName] ($driver_master)"
      break
    }
    if {[string match INV* $driver_master]} {
      incr inversions
    }
    set net NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$source ne "scan_en" || $inversions % 2} {
    fault "$name/SE comes from [expr {$source eq "" ? "nothing" : $source}] through $inversions inverters, not from scan_en"
  }
}

# 3. THE FLOPS' FUNCTION WITH SE AT 0
proc liberty_next_state {master_name} {
  foreach file [split $::env(LIBERTY_FILES)] {
    if {$file eq ""} continue
    if {![file exists $file]} {
      fail_now "no Liberty file $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "cell ($master_name)" $text]
    if {$start < 0} continue
    if {![regexp -start $start {next_state\s*:\s*"([^"]+)"} $text -> function]} {
      fail_now "$master_name in $file has no next_state"
    }
    return $function
  }
  fail_now "no Liberty file holds $master_name"
}

proc evaluate {function values} {
  set expression [string map {* && + ||} $function]
  foreach {name value} $values {
    set expression [regsub -all "\\m$name\\M" $expression $value]
  }
  return [expr $expression]
}

foreach master_name $masters {
  set function [liberty_next_state $master_name]
  foreach d {0 1} {
    set low [evaluate $function [list D $d SE 0 SI 0]]
    set high [evaluate $function [list D $d SE 0 SI 1]]
    if {$low != $high} {
      fault "$master_name: next state \"$function\" depends on SI with SE at 0 (D = $d)"
    }
  }
}

if {$faults} {
  puts "FAIL scan-func: $faults faults"
  exit 1
}
puts "PASS scan-func: [llength $ports] ${prefix} ports reach [array size flops] scan flops ([join $masters {, }]) only at SI; every SE comes from scan_en; SI is ignored with SE at 0"
