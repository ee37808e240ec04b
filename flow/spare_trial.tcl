source flow/corners.tcl
source flow/spare_trial_settings.tcl
read_db $::env(SPARE_FLOW_DIR)/spares.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the changed path: the D input of a register port register, which has nanoseconds of setup to spare
set target ""
foreach inst [$block getInsts] {
  if {[regexp $trial_register [string map {\\ ""} [$inst getName]]]} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  error "spare trial: no register matches $trial_register"
}
set data_pin [$target findITerm D]
set data_net [$data_pin getNet]
lassign [$target getLocation] target_x target_y
puts "spare trial: [$target getName] D on [$data_net getName]"

# the two inverters of the nearest group
set nearest ""
set best 1e12
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_inv_0$} $name -> group]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$distance < $best} {
    set best $distance
    set nearest $group
  }
}
set first [$block findInst spare_${nearest}_inv_0]
set second [$block findInst spare_${nearest}_inv_1]
puts "spare trial: inverters of group $nearest, [format %.1f [expr {$best / double($dbu)}]] um away"

# metal only: every cell, the fill and the other wires stay; the changed nets route on the lower layers
set_routing_layers -signal $trial_layers
global_route -start_incremental

# inverter inputs cut from their tie nets
set touched [list $data_net]
foreach inst [list $first $second] {
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  $tie_net setDoNotTouch 0
  $input disconnect
  lappend touched $tie_net
}

# driver, first inverter, second inverter, register
$data_pin disconnect
[$first findITerm A] connect $data_net
set middle [odb::dbNet_create $block spare_trial_middle]
$middle setSigType SIGNAL
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set output [odb::dbNet_create $block spare_trial_output]
$output setSigType SIGNAL
[$second findITerm Y] connect $output
$data_pin connect $output

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare trial: [llength [lsort -unique $touched]] nets cut, 2 nets added"

global_route -end_incremental

# the router keeps the design's layers, or every wire above the change's would be routed again;
# only the guides of the changed nets are held to the change's layers
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $flow_dir/reports
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/reports/trial_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/trial_antenna.rpt
write_db $flow_dir/trial.odb
