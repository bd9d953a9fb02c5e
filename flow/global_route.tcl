source [file join [file dirname [info script]] common.tcl]
read_db $build/9_cts.odb
read_timing
file mkdir $build/reports

# a route that ends with overflow stops the flow here
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# repairs on the global routes, at both corners and in each mode that needs them; the stage
# starts and ends in func
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set mode_read func
foreach mode $repair_modes {
  if {$mode ne $mode_read} {
    set ::env(SDC_MODE) $mode
    read_timing
    set mode_read $mode
  }
  repair_timing -setup -setup_margin $route_setup_margin
  repair_hold
}
if {$mode_read ne "func"} {
  set ::env(SDC_MODE) func
  read_timing
}
repair_test_controls

# the timing repairs can leave a net near the slew limit that the routed wire then breaks, so the
# levels that ask for it have their design rules repaired once more with some of the limit in hand
if {[info exists route_slew_margin]} {
  repair_design -slew_margin $route_slew_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt
check_placement
global_connect

# reports
estimate_parasitics -global_routing
foreach scene $corners {
  report_checks -path_delay max -scenes $scene -group_path_count $report_paths -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $build/reports/grt_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count $report_paths -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $build/reports/grt_hold_$scene.rpt
}
report_worst_slack -max > $build/reports/grt_summary.rpt
report_worst_slack -min >> $build/reports/grt_summary.rpt
report_tns >> $build/reports/grt_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/grt_summary.rpt
report_design_area >> $build/reports/grt_summary.rpt
report_cell_usage >> $build/reports/grt_summary.rpt

save_stage 10_grt
