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
set scan_out_buffer BUFx2_ASAP7_75t_L

# finishing
# the first C0 top read 23 pins over the 90 ps slew limit on sign-off's extraction (worst
# 105.4 ps) that the global routes read under it (run r014), so the routed layout's design rules
# are repaired once more on that extraction, with 10% of the limit in hand, in rounds on each
# round's own routes until one finds nothing to repair: in a trial four rounds went from 94 pins
# over to 21, 6 and 2, and the fourth's routes led three nets round detours in the crowded channels
# (run r015)
set extracted_slew_margin 10
set extracted_rounds 8
