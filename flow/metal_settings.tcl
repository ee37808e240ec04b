# metal-only fix of release 1.4: FIFO_STATUS bit 9 from spares of groups register_file_1 and north_port

# guides of the changed nets; the wiring comparison holds every other layer
set metal_layers M2-M4

# nets taken from named registers: the QN net, the net after the one inverter on QN,
# the D net, the clock net, or the output of the AND4 that decodes address 1
set metal_taps {
  write4      {qn {^queue\.write_pointer_sync\.stage2\[4\]}}
  write3      {qn {^queue\.write_pointer_sync\.stage2\[3\]}}
  write2      {qn {^queue\.write_pointer_sync\.stage2\[2\]}}
  write1      {qn {^queue\.write_pointer_sync\.stage2\[1\]}}
  write0      {qn {^queue\.write_pointer_sync\.stage2\[0\]}}
  read4       {qn {^queue\.read_pointer_gray\[4\]}}
  read3       {qn {^queue\.read_pointer_gray\[3\]}}
  read2       {qn {^queue\.read_pointer_gray\[2\]}}
  read1_true  {inverted {^queue\.read_pointer_gray\[1\]}}
  read0       {qn {^queue\.read_pointer_gray\[0\]}}
  address1    {decode {^register_port\.hold_address\[0\]} {^register_port\.hold_address\[1\]}
               {^register_port\.hold_address\[2\]} {^register_port\.hold_address\[3\]}}
  state0      {qn {^register_port\.port_state\[0\]}}
  state1      {qn {^register_port\.port_state\[1\]}}
  write_flag  {qn {^register_port\.hold_write}}
  data9       {qn {^register_port\.hold_wdata\[9\]}}
  reset       {qn {^reset_cfg\.hold2_n}}
  read_old    {d {^register_port\.cfg_rdata\[9\]}}
  clock       {clock {^queue\.read_empty}}
}

# spare cell, then pin and net; a name that is no tap is a new net, and the register
# pin named last is moved onto the fix's net
set metal_gates {
  register_file_1_xnor2_0 {A write4 B read4 Y full_bit4_same}
  north_port_xnor2_0      {A write3 B read3 Y full_bit3_same}
  register_file_1_nand2_0 {A write2 B read2 Y full_bit2_nand}
  register_file_1_oai21_0 {A1 write2 A2 read2 B full_bit2_nand Y full_bit2_same}
  register_file_1_xor2_0  {A write1 B read1_true Y full_bit1_same}
  register_file_1_inv_0   {A write0 Y full_write0}
  register_file_1_inv_1   {A read0 Y full_read0}
  register_file_1_mux2_0  {A1 full_write0 A2 full_read0 B1 write0 B2 read0 Y full_bit0_same}
  register_file_1_nand3_0 {A full_bit2_same B full_bit1_same C full_bit0_same Y full_low_differ}
  register_file_1_nor3_0  {A full_low_differ B full_bit4_same C full_bit3_same Y full_now}
  north_port_inv_0        {A state0 Y status_local_state}
  north_port_nand3_0      {A address1 B status_local_state C state1 Y status_access_n}
  north_port_inv_1        {A status_access_n Y status_access}
  north_port_nor2_0       {A write_flag B data9 Y status_clear_data}
  north_port_aoi21_0      {A1 status_access A2 status_clear_data B full_seen_n Y full_seen_kept}
  north_port_nor3_0       {A full_now B full_seen_kept Y full_seen_next_n}
  north_port_aoi22_0      {A1 reset A2 reset B1 full_seen_next_n B2 full_seen_next_n Y full_seen_next}
  north_port_flop_0       {D full_seen_next CLK clock QN full_seen_n}
  north_port_oai22_0      {A1 full_seen_n A2 reset B1 full_seen_n B2 reset Y full_seen_live}
  north_port_and2_0       {A status_access B full_seen_live Y full_seen_read}
  north_port_mux2_0       {A1 full_seen_read A2 write_flag B1 read_old B2 read_old Y status_rdata9}
}
set metal_moved_pin {{^register_port\.cfg_rdata\[9\]} D status_rdata9}
