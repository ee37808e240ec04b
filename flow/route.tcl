source flow/corners.tcl
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $signal_layers 0.25

# global route
file mkdir $flow_dir/reports
global_route -congestion_iterations 50 \
  -congestion_report_file $flow_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $flow_dir/reports/route_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/reports/route_grt_hold.rpt

# antennas
if {[check_antennas] > 0} {
  repair_antennas -ratio_margin 30
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# fill
# the rows are filled before detailed routing, so the router sees the decap
# shapes and no wire has to move for them afterwards.
set fillers {}
foreach flavor $filler_flavors {
  set tag [string map {VT ""} $flavor]
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${size}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/route_antenna.rpt

write_db $flow_dir/route.odb
