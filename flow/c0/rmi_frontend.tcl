# floorplan
# A0's core: the top's outline and its 12 um channels fix the partitions' outlines, so C0 keeps
# them whatever the area of its netlist
set core_size {336.798 47.520}

# placement
set place_keep_repairs 0

# repair
# registers that store their complement drive output ports straight from QN, without the inverter
# that stood there in A0, so the outputs get buffers of their own too
set port_buffers {-inputs -outputs}

# clock tree
# the budgets from the top's timing give each pass-through port its real hold, so no port keeps
# more in hand than the others
set port_hold_margin {}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
