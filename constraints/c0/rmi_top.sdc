# mode: func or shift, from the sign-off run or the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift}} {
  error "rmi_top has no constraints for mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clocks
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories in the slices have a typical view only, which counts where the slices are read flat
set memory [get_lib_cells -quiet */rmi_sram_1r1w_128x64]
if {[llength $memory]} {
  set_timing_derate -early -cell_delay 0.90 $memory
  set_timing_derate -late -cell_delay 1.10 $memory
}

# test controls
# func holds scan and test off, and shift holds both on, which opens every clock gate and bypasses the reset synchronizers
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# interfaces
set north_inputs [get_ports {opd_valid opd_data* cmd_valid cmd_op* cmd_arg* cmd_tag*}]
set north_outputs [get_ports {opd_ready cmd_ready res_valid res_tag* res_data*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set pclk_scan_in [get_ports {scan_in[23]}]
set pclk_scan_out [get_ports {scan_out[23]}]

# electrical
set_max_transition 90 [current_design]
set_load 2 [all_outputs]
set_load 5 $apb_outputs
if {$shift} {
  set_load 5 [get_ports scan_out*]
}

# timing views are written without drivers, since write_timing_model would add the driver's delay to every arc
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  if {$shift} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_in*]
  } else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $north_inputs $apb_inputs]
  }
}

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# the core's register file abuts the north edge and takes 450 ps on either side
set_input_delay {*}$core -max 450 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 450 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains: 0 to 22 hold clk flops, 23 holds the pclk flops
if {$shift} {
  set_input_delay {*}$core -max 5000 $clk_scan_in
  set_input_delay {*}$core -min 0 $clk_scan_in
  set_output_delay {*}$core -max 5000 $clk_scan_out
  set_output_delay {*}$core -min 0 $clk_scan_out
  set_input_delay {*}$apb -max 5000 $pclk_scan_in
  set_input_delay {*}$apb -min 0 $pclk_scan_in
  set_output_delay {*}$apb -max 5000 $pclk_scan_out
  set_output_delay {*}$apb -min 0 $pclk_scan_out
} else {
  set_input_delay {*}$core 0 $clk_scan_in
  set_output_delay {*}$core 0 $clk_scan_out
  set_input_delay {*}$apb 0 $pclk_scan_in
  set_output_delay {*}$apb 0 $pclk_scan_out
  # func holds scan_en low, so the chains never shift and their ports carry no data. Setup is
  # bounded to one clk period instead of a budget, and the hold check stays. C0 holds the scan
  # outputs low outside test mode, so in func no path reaches them and they take no bound
  set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
}

# asynchronous resets
# rst_n and presetn are asynchronous and reach only their synchronizers, and in shift the logic behind the
# bypass too. They are bounded to one clk period instead of timed against a clock, so they have no hold check
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# the configuration set and the status snapshot cross between clk and pclk only as held data behind synchronized
# handshakes, so each path is bounded to one clk period instead of timed between unrelated clocks
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
