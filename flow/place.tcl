source flow/load.tcl
read_db $flow_dir/grid.odb
source flow/timing.tcl

global_placement -timing_driven -routability_driven -density $place_density

write_db $flow_dir/place.odb
