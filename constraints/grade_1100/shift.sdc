# shift clock, on every clock port
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_rxa -period 10000 [get_ports clk_rxa]
create_clock -name clk_rxb -period 10000 [get_ports clk_rxb]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# clock gates held open and resets taken straight from the tester
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# west lanes, group A
set outside [at_mean_arrival clk_rxa]
set_input_delay {*}$outside -max 4000 [get_ports {rxa_word[*] rxa_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rxa_word[*] rxa_valid[*]}]

# west lanes, group B
set outside [at_mean_arrival clk_rxb]
set_input_delay {*}$outside -max 4000 [get_ports {rxb_word[*] rxb_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rxb_word[*] rxb_valid[*]}]

# east array and transmit block
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4000 [get_ports {east_done[*]}]
set_input_delay {*}$outside -min 0 [get_ports {east_done[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {east_data[*] east_valid[*] east_release tx_arrive tx_parity}]
set_output_delay {*}$outside -min 0 [get_ports {east_data[*] east_valid[*] east_release tx_arrive tx_parity}]

# register port and dma handshake
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 4000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] dma_clr}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] dma_clr}]
set_output_delay {*}$outside -max 4000 [get_ports {cfg_ack cfg_rdata[*] dma_breq dma_sreq dma_lsreq}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*] dma_breq dma_sreq dma_lsreq}]

source constraints/scan_ports.sdc
source constraints/grade_1100/crossings.sdc
