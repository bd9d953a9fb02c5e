# placement
set place_keep_repairs 0
# the pass-through and crossbar nets run up to 190 um, and the router puts such nets on the upper
# layers, whose resistance is a third to a half of the platform's mean that repair otherwise buffers to
# set signal_estimate_layers {M4 M5 M6 M7}

# repair
set flop_slew_aim 60

# clock tree
set partition_feed_aim arrival
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
