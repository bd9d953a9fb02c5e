set threads 4
set vt_list {LVT SLVT}
set macros {}

# floorplan
source $flow_dir/top_plan.tcl
set utilization 0.50
set strip_for_top 1
set core_margin 0.54
# placement adds about 14% to the scan netlist's area in repair buffers and taps, and the
# clock tree and hold buffers come later
set growth_allowance 0.18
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
set setup_margin 0
set report_paths 20
