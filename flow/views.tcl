# one corner a session, so the fast view never takes the slow clock-to-output
source flow/corners.tcl
set layout_dir $::env(LAYOUT_DIR)
set corner $::env(TIMING_CORNER)
read_db $flow_dir/final.odb

# the model would count the port driver into every arc, so the constraints are
# read here without their driving cells.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $layout_dir/link_sync_$corner.spef

write_timing_model -library_name link_sync_$corner $layout_dir/link_sync_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/link_sync.lef
}
