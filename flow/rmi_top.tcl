set threads 4
set vt_list {LVT SLVT}
set blocks [file dirname $build]
set macros {}
foreach partition {rmi_frontend rmi_slice} {
  lappend macros [list $partition $blocks/$partition/$partition.lef $blocks/$partition/${partition}_CORNER.lib]
}

# floorplan
source $flow_dir/top_plan.tcl
set utilization {}
set core_margin 0.54
# rows north of the front end for the buffers and hold padding of the pass-through ports, which
# could otherwise stand only south of it and would take each net across it twice
set north_strip 3.24
set site asap7sc7p5t
set signal_layers {M2 M7}

# macros
set macro_plan partitions
set macro_halo 1.08
set min_row_piece 14

# pins
set pin_plan top
set pin_layers {M4 M6}
set north_pin_layers {M5}
set pin_corner_margin 1.0

# power
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set supply_pin_layer M7
set strap_pitch 5.4
set top_straps {M7 0.544 10.8}
set m6_m7_cut_pitch {0.34 0.08}

# scan
set scan_chains {clk 3 pclk 1}
set scan_first_chain 20
set scan_band 5.4
set scan_exclude {_sync\.}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set place_density 0.55

# repair
# the pass-through outputs leave a partition pin, which counts as logic at the ports
set port_buffers {-inputs -outputs}
set repair_test_controls 1
set setup_margin 0
set report_paths 20

# clock tree
# long tree wires read nearly the same slew at the typical corner as at the slow one (113.6 and
# 109.9 ps on one top pin, run r008), so the tree is built to 55 ps at the slow corner to keep the
# typical corner under the 60 ps that sign-off allows
set clock_layers {M4 M7}
set clock_wire_layer M5
set clock_slew 55
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_spacing 40
set partition_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# a partition is fed no higher up the tree than a wire that keeps this slew (ps, slow corner)
set partition_feed_slew 50
set clock_target {}
set tree_setup_margin 20
# the routed layout reads hold at the pass-through pins about 7 ps worse than the global routes
set hold_margin 12
set port_hold_margin {}

# global route
set route_adjustment 0.15
set route_setup_margin 10
# percent of the 120 ps limit kept in hand on the global routes (hold27699/A of the front end
# read 121.4 ps at sign-off without it)
set route_slew_margin 10
# shift mode times the reset pin through the synchronizers' bypass, which func never sees
set repair_modes {func shift}

# detailed route
set route_threads 8

# finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
