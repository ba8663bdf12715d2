# MERGE SLICE HIERARCHY
# read_slang inlines every module, so the merge slices of the egress bus would
# reach ABC as one OR tree, which it maps to wide gates that carry several
# partitions' outputs along the spine. With best-effort hierarchy each
# wcb_egress_mux instance stays a module, and flatten keeps it because of its
# keep_hierarchy attribute. This procedure takes the place of the command in
# the shared script, whose import skips a name that already exists.
proc read_slang {args} {
  yosys read_slang --best-effort-hierarchy {*}$args
}

source flow/synth/synth.tcl

# MERGE SLICES INTO THE TOP
# Each slice is mapped on its own by now. Its gates take the names of the bus
# bits they drive, and the netlist is flattened again for the physical flow.
# Every partition but the first has a slice, and a slice that was inlined
# stops the run.
select -assert-mod-count 7 A:keep_hierarchy
yosys rename -wire -suffix _or A:keep_hierarchy
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped

# REPORTS OF THE FLAT NETLIST
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
set total [count_cells t:*]
set flops [count_cells t:DFF*]
set slvt [count_cells t:*_SL]
set handle [open $report_dir/synth_cells.txt w]
puts $handle "cells $total"
puts $handle "flops $flops"
puts $handle "slvt_cells $slvt"
puts $handle [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($total, 1)}]]
close $handle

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
