# placement
set place_keep_repairs 0

# repair
set flop_slew_aim 60

# clock tree
set partition_feed_aim arrival
# with the partitions' registers aimed at the top's, the routed layout reads the pass-through hold
# within a few ps of the global routes
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# scan
set scan_out_gate AND2x2_ASAP7_75t_L
