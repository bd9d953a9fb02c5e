source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] flat.tcl]
set check_name flat_timing

set corner [need CORNER]
set mode [need MODE]
set source [optional FLAT_SOURCE routed]
if {$source eq "placed"} {
  puts "flat_timing: PLACED ESTIMATE, placed netlists with parasitics estimated from placement and ideal clocks"
}
puts "flat_timing: rmi_top flat at $corner in mode $mode from"
set instances [load_flat $corner $mode]
puts "  [llength [get_cells -hierarchical *]] instances, fill included, partitions [dict keys $instances]"

foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail "no $check slack could be measured"
    continue
  }
  set slack [sta::time_sta_ui $slack]
  set negative [sta::endpoint_violation_count $side]
  set text [format "%s worst slack %.1f ps, %d endpoints negative" $check $slack $negative]
  if {$slack < 0.0} {
    fail $text
    report_checks -path_delay $side -group_path_count 5 -format end -digits 1
    report_checks -path_delay $side -digits 1
  } else {
    pass $text
  }
}
finish
