# PORT RESET GATE PATCH
# The RTL clears the registers of in_ready, drain_ready and out_valid at the
# edge before their unit's reset acts, from the reset copy of their half
# (rst_half), and each of the three ports is its register through an
# inverter, since a scan flop has only QN. A netlist synthesized from the RTL
# before that form made each port a gate of its register and the unit's zone
# reset copy (g_reset_zone[0] for in_ready, g_reset_zone[3] for drain_ready
# and out_valid). This procedure gives such a routed netlist the current
# form, as the ECO stage's first edit:
#
# - the register's D pin gets AND2(old D, INV(rst_half QN)), so the register
#   is clear at the edge before the reset acts;
# - the port gets a net of its own, driven by an inverter on the register's
#   QN, so that the port leaves through an inverter from its register;
# - the old gate keeps its other loads (logic that synthesis had fed from
#   the gated port), and a gate or buffer left without loads is removed,
#   down to the first net that still has one.
#
# Sign-off's equivalence check proves the result against the netlist
# synthesized from the current RTL. On a netlist synthesized from the
# current RTL each port is already an inverter on its register's QN, and the
# procedure changes nothing. Returns the number of ports patched.
#
# This file is not part of the build. The top's ECO stage at commit 568a399
# sourced it and called reset_gate_patch::apply right after eco_begin, to
# give a top routed from the earlier RTL the current form; a top laid out
# from the current RTL needs no patch.

namespace eval reset_gate_patch {
  variable ports {
    in_ready    {u_router.ready_q_reg}      {rst_half\[0\]_reg}
    drain_ready {u_arbiter.ready_q_reg}     {rst_half\[1\]_reg}
    out_valid   {u_arbiter.out_valid_q_reg} {rst_half\[1\]_reg}
  }
}

proc reset_gate_patch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_gate_patch::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 830 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Removes the driver of a net that has no load and no port, and goes on
# into the driver's inputs. Registers and macros stay.
proc reset_gate_patch::sweep {net removed_var} {
  upvar 1 $removed_var removed
  if {[$net isSpecial] || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$inst getName] ([$master getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input removed
  }
}

proc reset_gate_patch::place_at {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

proc reset_gate_patch::new_inst {master_name name anchor} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 831 "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 832 "cannot create $name"
  }
  place_at $inst $anchor
  return $inst
}

proc reset_gate_patch::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 833 "cannot create net $name"
  }
  return $net
}

proc reset_gate_patch::apply {} {
  variable ports
  set block [ord::get_db_block]
  set patched 0
  foreach {port reg_name early_name} $ports {
    set reg [$block findInst $reg_name]
    set early [$block findInst $early_name]
    set bterm [$block findBTerm $port]
    if {$reg eq "NULL" || $early eq "NULL" || $bterm eq "NULL"} {
      utl::error FLW 834 "$port: register $reg_name, $early_name or the port is missing"
    }
    set reg_qn [pin_net $reg QN]
    set port_net [$bterm getNet]

    # Already in the current form: the port net is driven by an inverter on
    # the register's QN, through buffers at most.
    set net $port_net
    set current 0
    while {1} {
      set driver [driver $net]
      if {$driver eq ""} break
      set master_name [[[$driver getInst] getMaster] getName]
      if {![regexp {^(INV|BUF)} $master_name]} break
      set input_net [pin_net [$driver getInst] A]
      if {[string match INV* $master_name]} {
        set current [expr {$input_net eq $reg_qn}]
        break
      }
      set net $input_net
    }
    if {$current} {
      utl::info FLW 835 "$port is already an inverter on [$reg getName]"
      continue
    }

    # The register's next state, cleared while the half's copy is low.
    set reg_d [$reg findITerm D]
    set old_d [$reg_d getNet]
    set early_inv [new_inst INVx1_ASAP7_75t_R ${port}_reset_early_inv $reg]
    set early_net [new_net ${port}_reset_early]
    [$early_inv findITerm A] connect [pin_net $early QN]
    [$early_inv findITerm Y] connect $early_net
    set gate [new_inst AND2x2_ASAP7_75t_R ${port}_reset_gate $reg]
    set next_net [new_net ${port}_reset_gate_next]
    $reg_d disconnect
    [$gate findITerm A] connect $old_d
    [$gate findITerm B] connect $early_net
    [$gate findITerm Y] connect $next_net
    $reg_d connect $next_net

    # The port leaves through an inverter on the register.
    $bterm disconnect
    set removed {}
    if {[llength [$port_net getITerms]] > 1} {
      $port_net rename ${port}_reset_gated
    }
    sweep $port_net removed
    set port_inv [new_inst INVx2_ASAP7_75t_R ${port}_port_inv $reg]
    set new_port_net [new_net $port]
    $bterm connect $new_port_net
    [$port_inv findITerm A] connect $reg_qn
    [$port_inv findITerm Y] connect $new_port_net
    utl::info FLW 836 "$port: [$reg getName] cleared from [$early getName], port on an inverter of its QN; removed [llength $removed] cells: [join $removed {, }]"
    incr patched
  }
  utl::info FLW 837 "$patched port reset gates patched"
  return $patched
}
