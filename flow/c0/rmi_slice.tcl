# floorplan
# A0's core: the top's outline and its 12 um channels fix the partitions' outlines, so C0 keeps
# them whatever the area of its netlist
set core_size {135.486 91.260}

# placement
set place_keep_repairs 0

# repair
# registers that store their complement drive output ports straight from QN, without the inverter
# that stood there in A0, so the outputs get buffers of their own too
set port_buffers {-inputs -outputs}

# clock tree
# the first C0 slice fed memory clock buffers from stages so far up the tree that their inputs read
# 99.6 ps at the slow corner, over the 90 ps limit
set memory_feed_slew 55
# one gated branch's buffer drives eight others across 107 um (clknet_0__04073_), which read 70.6 ps
# at SS and 58.9 ps at TT in run r014 and, routed anew, 75.6 and 64.2 ps in run r015, over the
# 60 ps bar at TT. The tree is built to 65 ps at the slow corner in place of 80
set clock_slew 65
# most of the slice's hold buffers pad paths from one register to the next (947 of 1,616 on the
# first C0 slice, and 402 on the ports' paths), which met sign-off's hold with 5.9 ps at FF after
# 8 ps here (run r014). The tree and the global routes keep less in hand, and the routed layout is
# repaired once more on sign-off's extraction
set hold_margin 4
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# finishing
# design rules and hold once more on sign-off's extraction of the routed layout, with 10% of the slew
# limit and 2 ps of hold in hand, in rounds on each round's own routes until one finds nothing to
# repair
set extracted_slew_margin 10
set extracted_rounds 8
set extracted_hold_margin 2
