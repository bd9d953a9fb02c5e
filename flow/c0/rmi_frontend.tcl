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
# most of the front end's hold buffers pad paths from one register to the next (2,262 of 3,947 on
# the first C0 front end, 809 on the ports' paths), which met sign-off's hold with 4.8 ps at FF
# after 10 ps here, and the flat timing of the C0 top read the same path (run r014). The tree and
# the global routes keep less in hand, and the routed layout is repaired once more on sign-off's
# extraction
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# finishing
# the first C0 layout read 15 pins over the 90 ps slew limit on sign-off's extraction (worst
# 110.2 ps) that the global routes read under it, and 25% of the limit in hand on the global routes
# still left 14 (run r014). The routed layout's design rules and hold are therefore repaired once
# more on that extraction, with 10% of the limit and 2 ps in hand, in rounds on each round's own
# routes until one finds nothing to repair: in a trial the first round left 10 pins over, and four
# rounds none (run r015)
set extracted_slew_margin 10
set extracted_rounds 8
set extracted_hold_margin 2
# sign-off counts the port budgets from a mean clock arrival 5.6 ps later than the flow's (223.0
# against 217.4 ps at SS), so the scan_in[0] path to st_start's scan input read +24.4 ps in the flow
# and +18.8 ps at sign-off, under C0's +20 ps (run r015). Setup is repaired on the extraction to
# 30 ps, which a trial took to +26.7 ps at sign-off
set extracted_setup_margin 30
