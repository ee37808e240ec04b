# deliberate fault: the register port's clock no longer reaches its registers
set_disable_timing [get_ports clk_cfg]
