# clock tree
# spare clusters on a grid over the rows, placed before the tree so that their flip-flops become sinks
set spare_pitch {15 16}
set spare_cells {NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 NAND3x1_ASAP7_75t_L 1
  NOR3x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1}
