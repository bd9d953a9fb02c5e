source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join $root eco b0_settings.tcl]
read_db $::env(START_DB)
file mkdir $build/reports

set block [ord::get_db_block]
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# A0's placement, to count the cells that the change moves
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# the clock network stays as built: every buffer, inverter and gate from the clock ports to the
# sinks, and every net between them
proc freeze_clock_network {block} {
  set nets {}
  foreach name {clk pclk} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
  set seen [dict create]
  set frozen_cells 0
  set frozen_nets 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen net [$net getName]]} {
      continue
    }
    dict set seen net [$net getName] 1
    $net setDoNotTouch 1
    incr frozen_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen inst [$inst getName]]} {
        continue
      }
      # a clock gate passes the clock from CLK only; its enable is data
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
      } elseif {[$master isSequential]} {
        continue
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      dict set seen inst [$inst getName] 1
      $inst setDoNotTouch 1
      incr frozen_cells
      lappend nets {*}$outputs
    }
  }
  puts "clock network held: $frozen_cells cells, $frozen_nets nets"
}
freeze_clock_network $block

# repairs on extracted wires, at both corners, in every mode that the level repairs
remove_fillers
define_process_corner -ext_model_index 0 X

# case analysis hides the test controls' loads from the repairs below, so their nets are repaired
# first with it lifted, on extracted wires
read_timing
extract_parasitics -for_timing {*}$extraction
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc_test_controls.rpt
set mode_read ""
foreach mode $repair_modes {
  set ::env(SDC_MODE) $mode
  read_timing
  set mode_read $mode
  # the layout tool's routed repair, in its hook
  routed_timing_repair $eco_rounds $eco_setup_margin $eco_hold_margin $extraction \
    $build/reports/eco_drc_$mode.rpt
}

# the router's extraction reads long wires low, so the last repair runs on sign-off's extraction
write_def $build/eco_check.def
extract_finished $build/eco_check.def $build/eco_check.spef
global_route -start_incremental
# the mode read last goes first, since only the first switch away from func may be made
foreach mode [concat $mode_read [lsearch -all -inline -not -exact $repair_modes $mode_read]] {
  set ::env(SDC_MODE) $mode
  read_timing
  set mode_read $mode
  read_finished_parasitics $build/eco_check.spef
  extracted_check_repair $eco_slew_margin $eco_hold_margin
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc_check.rpt
if {$mode_read ne "func"} {
  set ::env(SDC_MODE) func
  read_timing
}
puts "route violations: [detailed_route_num_drvs]"

# fill and supplies as in A0
filler_placement $fill_cells
global_connect
check_placement

# cells that the change moved, against the 2% that B0 allows
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  incr kept
  if {[dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts [format "moved %d of %d A0 cells (%.2f%%)" $moved $kept [expr {100.0 * $moved / $kept}]]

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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/final_summary.rpt
report_design_area >> $build/reports/final_summary.rpt
report_cell_usage >> $build/reports/final_summary.rpt
