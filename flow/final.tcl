source [file join [file dirname [info script]] common.tcl]
read_db $build/11_route.odb
read_timing
file mkdir $build/reports

# cells by name, with master and place, to find what a round adds, resizes or moves
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# cells that a round added, resized or moved
proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# the wires of every net on those cells are taken up, so that the router wires them afresh: a net
# that a repair splits keeps its name and its old wire on the driver's side otherwise, which then
# reaches the old load's place in sign-off's extraction
proc free_changed_wires {block before} {
  set freed [dict create]
  foreach inst [changed_cells $block $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $freed [$net getName]]} {
        continue
      }
      dict set freed [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return [dict size $freed]
}

# a stepping may repair the design rules once more on sign-off's extraction of the routed wires, where
# some long nets that the global routes read under the slew limit come out over it (C0, run r014).
# The router wires a round's changed nets afresh and may then lead a crowded neighbour round a
# detour that breaks the limit in turn, so the rounds repeat on each round's own routes until one
# finds nothing to repair, at most extracted_rounds of them
if {[info exists extracted_slew_margin]} {
  set block [ord::get_db_block]
  set routed $build/11_route.def
  for {set round 1} {$round <= $extracted_rounds} {incr round} {
    extract_finished $routed $build/route_check_$round.spef
    read_finished_parasitics $build/route_check_$round.spef
    # the port budgets count from the register nearest the mean clock arrival, which the constraints
    # choose when they are read. A stepping may read them again on the extraction, so that the
    # register is the one that sign-off chooses, as it is not before any wire is known
    if {[info exists extracted_budgets] && $extracted_budgets} {
      read_timing
    }
    set before [cell_places $block]
    global_route -start_incremental
    repair_design -slew_margin $extracted_slew_margin
    if {$repair_test_controls} {
      unset_case_analysis [get_ports {scan_en test_mode}]
      repair_design -slew_margin $extracted_slew_margin
      read_timing
    }
    # setup, where a level asks for more in hand on the extraction than the global routes kept
    if {[info exists extracted_setup_margin]} {
      repair_timing -setup -setup_margin $extracted_setup_margin
    }
    # and hold, where the earlier stages kept a small margin so as to pad only what the extracted
    # wires still miss
    if {[info exists extracted_hold_margin]} {
      set ::hold_margin $extracted_hold_margin
      repair_hold
    }
    if {[llength [changed_cells $block $before]] == 0} {
      global_route -end_incremental
      puts "check round $round: nothing to repair"
      break
    }
    detailed_placement
    puts "check round $round: wires of [free_changed_wires $block $before] nets taken up"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/check_drc_$round.rpt -verbose 1
    puts "route violations after check round $round: [detailed_route_num_drvs]"
    set routed $build/route_check_$round.def
    write_def $routed
  }
}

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
