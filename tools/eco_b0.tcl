# laypnr's own commands and options in the B0 change, which eco/b0.tcl calls through these
# procedures; tools/eco.mk hands this file to every B0 run

# repair rounds on the routed database, each on laypnr's extraction with its own incremental
# routes: setup and hold in turn, cells kept in place, no last-gasp or threshold-voltage swaps, and
# design rules on the ports that case analysis holds too
proc routed_timing_repair {rounds setup_margin hold_margin extraction drc_report} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extraction -repair_args {-skip_cell_moves -skip_last_gasp -skip_vt_swap} \
    -hold_args {-skip_cell_moves} -design_args {-case_ports} \
    -route_args [list -output_drc $drc_report]
}

# the last repair on sign-off's extraction: design rules, the ports under case analysis included,
# and hold on the ends that still miss it, cells kept in place
proc extracted_check_repair {slew_margin hold_margin} {
  repair_design -slew_margin $slew_margin -case_ports
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -hold_missed_only
}
