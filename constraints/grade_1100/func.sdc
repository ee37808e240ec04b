# clocks, 1.1 GHz grade
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_rxa -period 909 [get_ports clk_rxa]
create_clock -name clk_rxb -period 909 [get_ports clk_rxb]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 27.3 [get_clocks {clk_core clk_rxa clk_rxb}]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
# clock gates pass their functional enable only
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# west lanes, group A
set outside [at_mean_arrival clk_rxa]
set_input_delay {*}$outside -max 400 [get_ports {rxa_word[*] rxa_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rxa_word[*] rxa_valid[*]}]

# west lanes, group B
set outside [at_mean_arrival clk_rxb]
set_input_delay {*}$outside -max 400 [get_ports {rxb_word[*] rxb_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rxb_word[*] rxb_valid[*]}]

# east array and transmit block
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports {east_done[*]}]
set_input_delay {*}$outside -min 0 [get_ports {east_done[*]}]
set_output_delay {*}$outside -max 550 [get_ports {east_data[*] east_valid[*] east_release}]
set_output_delay {*}$outside -min 0 [get_ports {east_data[*] east_valid[*] east_release}]
set_output_delay {*}$outside -max 450 [get_ports {tx_arrive tx_parity}]
set_output_delay {*}$outside -min 0 [get_ports {tx_arrive tx_parity}]

# register port and dma handshake
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 4000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] dma_clr}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] dma_clr}]
set_output_delay {*}$outside -max 4000 [get_ports {cfg_ack cfg_rdata[*] dma_breq dma_sreq dma_lsreq}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*] dma_breq dma_sreq dma_lsreq}]

source constraints/scan_ports.sdc
source constraints/grade_1100/crossings.sdc
