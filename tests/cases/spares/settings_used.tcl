# one group: kind, cell, count
set spare_group_cells {
  inv    INVx1_ASAP7_75t_R    1
  nand2  NAND2x1_ASAP7_75t_R  1
  flop   SDFHx1_ASAP7_75t_R   1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 4
set spare_reach 30.0
set spare_spread 8.0
