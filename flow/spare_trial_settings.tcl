# metal-only trial: the register whose D input gets the inverter pair, and the layers of the change
set trial_register {^register_port\.hold_wdata\[0\]}
set trial_layers M2-M4
