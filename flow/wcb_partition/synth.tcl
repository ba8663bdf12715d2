# ROW HIERARCHY
# read_slang inlines every module, so the read bus of a channel's two rows
# would reach ABC as one OR tree with the other channels' rows, which it
# balances into gates that take rows of different channels. Such a gate has
# no place: no wire crosses a macro column below the north band. With
# best-effort hierarchy each wcb_slot_row stays a module, and flatten keeps
# it because of its keep_hierarchy attribute. This procedure takes the place
# of the command in the shared script, whose import skips a name that
# already exists.
proc read_slang {args} {
  yosys read_slang --best-effort-hierarchy {*}$args
}

source flow/synth/synth.tcl

# ROWS INTO THE PARTITION
# Each row is mapped on its own by now. Its gates take the names of the bits
# they drive, or a numbered name, so that after flattening every cell of a
# row carries the row's instance path, which the floorplan reads. read_slang
# gives each of the eight rows a module of its own, and a row that was
# inlined stops the run.
select -assert-mod-count 8 A:keep_hierarchy
yosys rename -wire -suffix _drv A:keep_hierarchy
yosys rename -enumerate -pattern row_cell_% A:keep_hierarchy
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
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
