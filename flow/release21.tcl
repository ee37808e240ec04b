# release 2.1: the compact outline and settings of release 2.0 with the release 2.1 netlist
source flow/compact.tcl

# starting utilization of the release 2.1 netlist with its scan twins on this core (plan)
set core_utilization 0.588

# eco stage: the buffers of the east done inputs drive about 18 fF across the east region, and at
# BUFx2 their 145 ps slew made the views' setup of these ports 11.9 ps better than sign-off's
set eco_port_buffers {east_done[*] BUFx4_ASAP7_75t_R}
