# spare fabric of the 1.1 GHz grade
# one group: kind, cell, count; every spare input is tied low
set spare_group_cells {
  inv     INVx1_ASAP7_75t_R    2
  buf     BUFx2_ASAP7_75t_R    2
  nand2   NAND2x1_ASAP7_75t_R  1
  nor2    NOR2x1_ASAP7_75t_R   1
  nand3   NAND3x1_ASAP7_75t_R  1
  nor3    NOR3x1_ASAP7_75t_R   1
  aoi21   AOI21x1_ASAP7_75t_R  1
  oai21   OAI21x1_ASAP7_75t_R  1
  aoi22   AOI22x1_ASAP7_75t_R  1
  oai22   OAI22x1_ASAP7_75t_R  1
  xor2    XOR2x1_ASAP7_75t_R   1
  xnor2   XNOR2x1_ASAP7_75t_R  1
  mux2    AO22x1_ASAP7_75t_R   1
  and2    AND2x2_ASAP7_75t_R   1
  flop    SDFHx1_ASAP7_75t_R   2
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
# inputs on one tie cell
set spare_tie_fanout 16

# every register lies within this Manhattan distance of a group centre (um)
set spare_reach 20.0
set spare_pitch 20.0
# grid points stay this far inside the core (um)
set spare_edge 2.0
# every cell of a group lies within this Manhattan distance of its centre (um)
set spare_spread 8.0
