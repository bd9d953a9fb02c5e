set threads 4
set vt_list {LVT SLVT}
set macros {}

# floorplan
source $flow_dir/top_plan.tcl
set utilization 0.50
set strip_for_top 1
set core_margin 0.54
# placement adds about 14% to the scan netlist's area in repair buffers and taps, and the clock
# tree and hold buffers about 8% more
set growth_allowance 0.26
set site asap7sc7p5t
set signal_layers {M2 M6}

# macros
set macro_plan none
set macro_halo 0
set min_row_piece 14

# pins
set pin_plan frontend
set pin_layers {M5 M3}
set north_pin_layers {M5}
set pin_corner_margin 1.0

# power
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set supply_pin_layer M6
set strap_pitch 5.4
set top_straps {}

# scan
set scan_chains {clk 4}
set scan_first_chain 0
set scan_band 5.4
set scan_exclude {^$}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set place_density 0.60

# repair
set port_buffers {-inputs}
set repair_test_controls 0
set setup_margin 0
set report_paths 20

# clock tree
# long tree wires read nearly the same slew at the typical corner as at the slow one (113.6 and
# 109.9 ps on one top pin, run r008), so the tree is built to 55 ps at the slow corner to keep the
# typical corner under the 60 ps that sign-off allows
set clock_layers {M4 M6}
set clock_wire_layer M5
# the layout tool's estimate reads the strip's long branch wires up to a fifth below sign-off's
# extraction (63.1 ps at SS against 52.9, run r011), so its tree is aimed that much lower
set clock_slew 45
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_target $partition_clock_insertion
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_limit 6
set tree_setup_margin 20
# flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 10
# the top holds the pass-through ports against its own tree, with no room outside the front end
# for padding, so their hold is repaired here with this much more in hand (ps); the inputs need
# most, because the port registers sit behind a clock gate whose branch is late at FF
set port_hold_margin {{opd_* cmd_*} 28 {res_*} 6}

# global route
set route_adjustment 0.15
set route_setup_margin 10
# percent of the 120 ps limit kept in hand on the global routes (hold27699/A of the front end
# read 121.4 ps at sign-off without it)
set route_slew_margin 10
set repair_modes {func}

# detailed route
set route_threads 8

# finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
