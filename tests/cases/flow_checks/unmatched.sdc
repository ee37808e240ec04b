# deliberate fault: a port that the design does not have
set_input_delay 100 -clock clk_core [get_ports east_ready]
