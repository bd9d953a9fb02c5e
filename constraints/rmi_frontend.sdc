# mode: func or shift, from the sign-off run or the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift}} {
  error "rmi_frontend has no constraints for mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clock
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# func holds scan and test off, and shift holds both on, which opens every clock gate
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# electrical
set_max_transition 120 [current_design]
set_load 2 [all_outputs]

# timing views are written without drivers, since write_timing_model would add the driver's delay to every arc
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# port budgets
# the block may spend 250 ps between a pin and its first or last register, so the top keeps the rest
# of the period: 1000 - 30 - 250 = 720 ps. rst_n comes from a register of the top and is timed alike
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports -filter {direction == input && name != clk && name != scan_en && name != test_mode && name !~ scan_in*} *]
set data_outputs [get_ports -filter {direction == output && name !~ scan_out*} *]
set_input_delay {*}$outside -max 720 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 720 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan chains: the same budget in func, and half of the 10 ns period on either side in shift
set scan_outside [expr {$shift ? 5000 : 720}]
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
