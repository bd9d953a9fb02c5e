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
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
