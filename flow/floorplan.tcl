source flow/load.tcl
read_verilog $::env(NETLIST)
link_design link_sync

# cell and macro area, flops counted as their scan twins
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# frozen outline and core box
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $tracks_script

lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

puts [format "outline %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $die_width $die_height [expr {$core_width*$core_height}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width*$core_height)}]]

# kept for the placed report
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block starting_cell_area $cell_area
odb::dbDoubleProperty_create $block starting_macro_area $macro_area

write_db $flow_dir/floorplan.odb
