# clock tree
# spare clusters on a grid over the rows, placed before the tree
set spare_pitch {50 40}
set spare_cells {NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 NAND3x1_ASAP7_75t_L 1
  NOR3x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1}
# the spare flip-flops join the clock after the tree is built. With them as sinks, the tree gave 47
# buffers to the 37 in the channels and margins alone, and the top's registers ended up to 34.7 ps
# from a slice's at FF, over the 30 ps bar. One within 20 um of a leaf's register pin hangs on that
# leaf, and one further away is fed through a chain of buffers no more than 75 um apart. BUFx4 in
# the chain left 61 ps at a far pin at SS
set spare_clock_reach 20
set spare_clock_span 75
set spare_clock_buffer BUFx8_ASAP7_75t_L
