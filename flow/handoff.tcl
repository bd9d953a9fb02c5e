source [file join [file dirname [info script]] common.tcl]
read_db $build/12_final.odb
set out $::env(HANDOFF_DIR)
file mkdir $out/reports

# each mode's constraints as the layout reads them, and its timing at this session's corner
foreach mode {func shift} {
  set ::env(SDC_MODE) $mode
  read_timing
  read_spef $build/final.spef
  if {[info exists ::env(WRITE_SDC)]} {
    write_sdc $out/${design}_$mode.sdc
  }
  set name $out/reports/${design}_${mode}_[string tolower $corner]
  report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > ${name}_setup.rpt
  report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > ${name}_hold.rpt
  report_worst_slack -max > ${name}_summary.rpt
  report_worst_slack -min >> ${name}_summary.rpt
  report_tns >> ${name}_summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${name}_summary.rpt
}
