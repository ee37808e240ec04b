# slow and fast corners together, so each port's reference register is the one
# nearest its clock's mean arrival at both
source flow/corners.tcl
set layout_dir $::env(LAYOUT_DIR)
set mode $::env(TIMING_MODE)
read_db $flow_dir/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/link_sync_$corner.spef
}

set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set written $layout_dir/link_sync_$mode.sdc
write_sdc -no_timestamp $written

# the writer names the slow library in each driving cell, which no other corner has
set file [open $written]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $written w]
puts -nonewline $file $text
close $file
