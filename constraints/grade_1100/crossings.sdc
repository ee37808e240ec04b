# receive groups to core
# Gray write pointers and the acknowledge and result toggles enter sync_cell stages, and latency
# results are held until their toggle has crossed, so the bound only keeps each word within one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks {clk_rxa clk_rxb}] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks {clk_rxa clk_rxb}] -to [get_clocks clk_core]

# core to receive groups
# local_time in Gray code and the load and training requests enter sync_cell stages, and the
# training mask is held until its request has crossed, so the bound only keeps each word within one receive period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_rxa clk_rxb}]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_rxa clk_rxb}]

# register port and queue, cfg to core
# the FIFO read pointer in Gray code and the request level enter sync_cell stages, and address and
# write data are held until the request has crossed, so one core period bounds them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# register port and queue, core to cfg
# the FIFO write pointer in Gray code and the acknowledge level enter sync_cell stages, and FIFO
# words and read data are held until then, so one core period bounds them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# reset inputs
# each raw reset asserts reset synchronizers directly, and their own stages take up the release
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_rxa_n rst_rxb_n rst_cfg_n}]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_rxa_n rst_rxb_n rst_cfg_n}]
