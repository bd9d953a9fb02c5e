source [file join [file dirname [info script]] common.tcl]
read_db $build/7_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
file mkdir $build/reports

# a buffer on every port that the level asks for, then design rules and setup with ideal clocks
estimate_parasitics -placement
buffer_ports {*}$port_buffers

# a level may size each scan flip-flop up until its own output meets a slew aim (ps, slow corner)
# or the largest size is reached, since a larger flip-flop costs less area than a repeater behind it
if {[info exists flop_slew_aim]} {
  set resized 0
  foreach flop [get_cells -filter "ref_name =~ SDFHx*"] {
    set output [get_pins [get_full_name $flop]/QN]
    regexp {^SDFHx(\d)_(\w+)$} [get_property $flop ref_name] - size library
    if {$size < 4 && [get_property $output slew_max] > $flop_slew_aim} {
      incr resized
    }
    while {$size < 4 && [get_property $output slew_max] > $flop_slew_aim} {
      incr size
      replace_cell $flop SDFHx${size}_$library
    }
  }
  puts "flip-flops: $resized sized up to a slew of $flop_slew_aim ps at the output"
}

# case analysis holds the test controls in both modes and hides their loads from repair, so it
# is lifted while the design rules are repaired where their nets reach across the die
if {$repair_test_controls} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design
if {$repair_test_controls} {
  read_sdc $::env(SDC)
}
repair_timing -setup -setup_margin $setup_margin

# a level whose outputs are not buffered above still buffers each one that repair left driven
# by a register or a gate, since every port needs a buffer between it and the logic. The buffer
# stands at the pin and keeps its size
if {[info exists bare_output_buffers]} {
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {$driver eq "" || [regexp {^TIE} $driver] || [regexp {^(BUF|HB)} $driver]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {double([$box xCenter]) / [$block getDbUnitsPerMicron]}]
    set y [expr {double([$box yCenter]) / [$block getDbUnitsPerMicron]}]
    lappend buffered [insert_buffer -buffer_cell $bare_output_buffers -load_pins [get_ports [$bterm getName]] \
      -location [list $x $y] -buffer_name output]
  }
  set_dont_touch $buffered
  puts "outputs buffered behind repair: [llength $buffered]"
}
detailed_placement
check_placement
global_connect

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $build/reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $build/reports/placed_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/placed_rules.rpt
report_worst_slack -max > $build/reports/placed_summary.rpt
report_tns >> $build/reports/placed_summary.rpt
report_design_area >> $build/reports/placed_summary.rpt
report_cell_usage >> $build/reports/placed_summary.rpt

# no unconstrained endpoint and no supply pin left open
check_setup -verbose > $build/reports/placed_check_setup.rpt
if {[file size $build/reports/placed_check_setup.rpt] > 0} {
  error "constraints leave paths unchecked, see $build/reports/placed_check_setup.rpt"
}

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins unconnected, such as [lindex $unconnected 0]"
}

save_stage 8_placed
write_verilog $build/8_placed.v
write_sdc $build/8_placed.sdc

# congestion of a trial global route, which is not saved
global_route -allow_congestion -verbose -congestion_report_file $build/reports/placed_congestion.rpt
