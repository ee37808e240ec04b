source flow/load.tcl
read_db $flow_dir/scan_chains.odb
source flow/timing.tcl

# a buffer at every port, then slew, load and fanout, scan_en included
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose

# the flow stops on an unconstrained endpoint, an unclocked register or an open supply pin
with_output_to_variable setup_problems {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
if {$setup_problems ne ""} {
  error "check_setup: $setup_problems"
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}

write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def

# placed timing at the slow corner, ideal clocks
file mkdir $flow_dir/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $flow_dir/reports/placed_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_dir/reports/placed_hold.txt
check_setup -verbose > $flow_dir/reports/placed_check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/placed_electrical.txt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
