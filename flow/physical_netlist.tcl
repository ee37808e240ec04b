# every instance with its supply pins, taps, fill and decap included
source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(FLOW_DIR)/final.odb
write_verilog -include_pwr_gnd $::env(LAYOUT_DIR)/link_sync_pg.v
