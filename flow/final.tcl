source [file join [file dirname [info script]] common.tcl]
read_db $build/11_route.odb
read_timing
file mkdir $build/reports

# every row is filled, so that each n-well reaches a tap
filler_placement $fill_cells
global_connect
check_placement

save_stage 12_final
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted wires
extract_finished $build/final.def $build/final.spef
read_finished_parasitics $build/final.spef

foreach scene $corners {
  report_checks -path_delay max -scenes $scene -group_path_count $report_paths -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $build/reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count $report_paths -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $build/reports/final_hold_$scene.rpt
}
report_worst_slack -max > $build/reports/final_summary.rpt
report_worst_slack -min >> $build/reports/final_summary.rpt
report_tns >> $build/reports/final_summary.rpt
foreach scene $corners {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $build/reports/final_summary.rpt
}
report_clock_latency -digits 1 >> $build/reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/final_summary.rpt
report_design_area >> $build/reports/final_summary.rpt
report_cell_usage >> $build/reports/final_summary.rpt
