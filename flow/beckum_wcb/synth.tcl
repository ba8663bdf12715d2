source flow/synth/synth.tcl

# BLACK-BOX PARAMETERS
# The partition instances keep the parameters that the RTL elaborated them
# with, and OpenROAD's netlist reader rejects instance parameters. The
# partition is never overridden at instantiation, so they are dropped and the
# netlist is written again.
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
