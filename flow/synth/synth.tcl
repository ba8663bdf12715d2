yosys -import
source $::env(FLOW_SETUP)

set report_dir $build_dir/reports
file mkdir $report_dir

# LIBRARIES
# Synthesis maps at the slow corner. Macros and the clock-gate cell come in
# as black boxes from their Liberty views.
set libs [cell_libs ss $vts]
foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib [macro_libs $macros] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $design_name --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

# GENERIC SYNTHESIS
synth -top $design_name -flatten -run :fine
synth -top $design_name -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Each flop takes the name of the register bit it drives, so that the
# netlist's registers match the RTL's by name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOP MAPPING
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [sequential_lib ss [lindex $vts 0]] {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle
set liberty_args [concat {*}[lmap lib $libs { list -liberty $lib }]]
abc {*}$liberty_args {*}$dont_use_args -D $clock_period_ps -constr $constraint_file

# CLEAN-UP
splitnets
opt_clean -purge
lassign [tie_cells [lindex $vts 0]] tie_high_cell tie_high_pin tie_low_cell tie_low_pin
hilomap -hicell $tie_high_cell $tie_high_pin -locell $tie_low_cell $tie_low_pin
insbuf -buf $buffer_cell A Y
check -assert -mapped

# REPORTS
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
proc count_cells {selection} {
  set text [tee -q -s result.string select -count $selection]
  if {![regexp {^(\d+) objects} [string trim $text] -> count]} {
    error "unreadable cell count: $text"
  }
  return $count
}
set total [count_cells t:*]
set flops [count_cells t:DFF*]
set slvt [count_cells t:*_SL]
set handle [open $report_dir/synth_cells.txt w]
puts $handle "cells $total"
puts $handle "flops $flops"
puts $handle "slvt_cells $slvt"
puts $handle [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($total, 1)}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
