# placement
set place_keep_repairs 0

# repair
set flop_slew_aim 60

# clock tree
# the top aims each partition's feed at its registers' own insertion, so the tree is not padded
set clock_target {}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
