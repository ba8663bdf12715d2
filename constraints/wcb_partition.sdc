# MODE
# Sign-off reads this file once per mode with SIGNOFF_MODE set to func or
# shift. The flow reads it without, and then times the functional clock with
# scan_en left free, so that repair also sees the scan shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 1176.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Functional mode holds the scan muxes and clock-gate test enables on their
# functional inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode selects the scan inputs of every flop and opens every row clock
# gate.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have typical-only views, so they get 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The partition keeps 200 ps of the 1176 ps cycle on its side of each pin and
# the top has the rest for a spine hop. An input therefore arrives
# 1176 - 200 = 976 ps after the mean clock arrival at the registers, and an
# output must leave 976 ps of the cycle to the top, so it is valid 200 ps
# after the edge. In shift mode every port has 4.0 ns of the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set input_budget 4000.0
  set output_budget 4000.0
} else {
  set input_budget [expr {$period - 200.0}]
  set output_budget [expr {$period - 200.0}]
}

set_input_delay -max $input_budget {*}$outside [all_inputs -no_clocks]
set_input_delay -min 0.0 {*}$outside [all_inputs -no_clocks]
set_output_delay -max $output_budget {*}$outside [all_outputs]
set_output_delay -min 0.0 {*}$outside [all_outputs]

# The flow gives the scan inputs the slack that they have in shift mode,
# where they arrive 4.0 ns into the 10 ns period: at the functional period
# that is a delay of 4000 - (10000 - 1176) = -4824 ps. Repair then builds the
# enable tree for shift, and the hold buffers that the chain starts need at FF
# are not held back by the functional budget. Each scan_out pin keeps the
# functional output budget, the tighter of its two: in functional mode it
# carries its chain's last register, whose Q must leave the pin 200 ps after
# the edge.
if {$mode eq "flow"} {
  set shift_budget [expr {4000.0 - (10000.0 - $period)}]
  set_input_delay -max $shift_budget {*}$outside [get_ports {scan_en scan_in[*]}]
}

# SCAN INPUTS IN FUNCTIONAL MODE
# With scan_en at 0, every scan_in port reaches only the SI pin of its
# chain's first scan flop, whose SE comes from scan_en through buffers, and a
# scan flop's next state does not depend on SI while SE is 0 (its Liberty
# function). make check-scan-func proves the three on the routed partition.
# The port's functional budget would otherwise hold the chain's first link,
# which hold repair lengthens for shift, to 200 ps (partition-signoff-3:
# -0.154 ns at SS on all eight).
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
}
