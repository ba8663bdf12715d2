# MODE
# Sign-off sets SIGNOFF_MODE. The flow runs without it, as func with scan_en free.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "beckum_wcb.sdc: unknown mode $mode"
}

# CLOCK
# Times are in ps and loads in fF, the units of the kit's Liberty.
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1176 [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "func" && [info exists ::SIGNOFF_MODE]} {
  # Functional mode holds scan enable low. The flow leaves it free so that shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Shift mode holds scan enable high, so only the chains are timed at 100 MHz.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only. They are seen here only when the partitions are read flat.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46} {
  set typical_only [get_lib_cells -quiet */$macro]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set input_budget 4000
  set late_input_budget 4000
  set output_budget 4000
} else {
  set input_budget 470
  set late_input_budget 590
  set output_budget 530
}

# HOST DMA INGRESS, WEST EDGE
set ingress_inputs [get_ports {in_valid in_last in_data[*] in_desc[*]}]
set_input_delay {*}$outside -max $input_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $output_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# FLASH BACK END EGRESS, EAST EDGE
set egress_inputs [get_ports {drain_valid out_ready}]
set_input_delay {*}$outside -max $late_input_budget $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set egress_outputs [get_ports {drain_ready out_valid out_first out_last out_err out_data[*] out_desc[*]}]
set_output_delay {*}$outside -max $output_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# RESET AND SCAN ENABLE, NORTH CENTRE
set control_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# In the flow scan_en gets the slack that it has in shift mode, where it
# arrives 4.0 ns into the 10 ns period: at the functional period that is a
# delay of 4000 - (10000 - 1176) = -4824 ps. Sign-off never times it at the
# functional period (case analysis in both modes), and timed from the edge
# it read -2.5 ns at partition 3's pin and held up repair.
if {![info exists ::SIGNOFF_MODE]} {
  set_input_delay {*}$outside -max [expr {4000 - (10000 - 1176)}] [get_ports scan_en]
}

# SCAN CHAINS
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
