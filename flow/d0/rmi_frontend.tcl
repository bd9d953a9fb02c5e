# clock tree
# spare clusters on a grid over the rows, placed before the tree so that their flip-flops become sinks
set spare_pitch {15 16}
set spare_cells {NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 NAND3x1_ASAP7_75t_L 1
  NOR3x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1}

# repair
# the outputs get a buffer only where repair leaves them driven by logic: 1,389 of C0's 1,397
# output buffers were sized down to the smallest, and 900 stood behind design-rule repeaters
# already (run r018), which serve as the ports' buffers
set port_buffers {-inputs}
set bare_output_buffers BUFx2_ASAP7_75t_L

# global route
# setup is repaired on the extraction to 30 ps. At global route, one end under C0's 10 ps decided
# whether the whole buffering pass of 2,433 cells stood, which it did once the hold margin fell to
# 5 ps (run r018)
set route_setup_margin 0

# finishing
# with the output buffers gone the reference register chosen before any wire lay 12.6 ps behind
# sign-off's at SS and 4.0 ps at FF, and hold read 2.1 ps in the flow where sign-off would read
# -1.2 ps (run r018)
set extracted_budgets 1
# flat timing of the first D0 top read hold 2.5 ps worse than the front end alone on its scan
# paths (-0.4 ps at FF against +2.1 ps), so the extraction keeps more in hand
set extracted_hold_margin 5
