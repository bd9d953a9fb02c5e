source [file join [file dirname [info script]] common.tcl]
read_db $build/12_final.odb
set out $::env(HANDOFF_DIR)
set mode $::env(SDC_MODE)
file mkdir $out/reports

# the parasitics of this very layout from sign-off's extraction engine, and the level's constraints
# as sign-off reads them, without the flow's repair margins. The parasitics come first, because the
# port budgets count from the registers' mean clock arrival, which they move
read_spef [need_finished_parasitics $build/final.spef $build/final.def]
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(WRITE_SDC)]} {
  write_sdc $out/${design}_$mode.sdc
}

set name $out/reports/${design}_${mode}_[string tolower $corner]
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > ${name}_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > ${name}_hold.rpt
report_worst_slack -max -digits 1 > ${name}_summary.rpt
report_worst_slack -min -digits 1 >> ${name}_summary.rpt
report_tns -digits 1 >> ${name}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${name}_summary.rpt
