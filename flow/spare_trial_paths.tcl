source flow/corners.tcl
source flow/spare_trial_settings.tcl
read_db $flow_dir/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_DIR)/link_sync_$::env(TIMING_CORNER).spef

# the changed path into the register's D, setup at ss and hold at ff
set target ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $trial_register [string map {\\ ""} [$inst getName]]]} {
    set target [$inst getName]
    break
  }
}
if {$target eq ""} {
  error "spare trial: no register matches $trial_register"
}
set delay [expr {$::env(TIMING_CORNER) eq "ss" ? "max" : "min"}]
report_checks -to [get_pins $target/D] -path_delay $delay -fields {slew cap input_pins} -digits 1
