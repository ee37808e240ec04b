# one corner a session, so the fast view never takes the slow clock-to-output
source flow/corners.tcl
set layout_dir $::env(LAYOUT_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_db $flow_dir/final.odb

# the model would count the port driver into every arc, so the hand-off
# constraints are read here without their driving cells
set file [open $layout_dir/link_sync_$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^set_driving_cell }]
close $file
set file [file tempfile undriven link_sync_undriven.sdc]
puts $file [join $lines \n]
close $file
read_sdc $undriven
file delete $undriven
read_spef $layout_dir/link_sync_$corner.spef

# a configuration's own commands for its views, from tools/ (VIEW_HOOK in flow/backend.mk)
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}

set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
write_timing_model -library_name link_sync_$view $layout_dir/link_sync_$view.lib
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/link_sync.lef
}
