# release 2.1: the compact outline and settings of release 2.0 with the release 2.1 netlist
source flow/compact.tcl

# starting utilization of the release 2.1 netlist with its scan twins on this core (plan)
set core_utilization 0.588
