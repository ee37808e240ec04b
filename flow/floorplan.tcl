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

# outline 1.4 times as tall as wide, core at the starting utilization
# the die width w solves (w - 2m)(a w - 2m) = core area, then both sides snap to sites and row pairs
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set a $outline_aspect
set m $core_margin
set die_width [expr {(2*$m*(1+$a) + sqrt(4*$m*$m*(1+$a)*(1+$a) - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_width [expr {$site_width * round(($die_width - 2*$m) / $site_width)}]
set core_height [expr {2 * $row_height * round(($a*$die_width - 2*$m) / (2*$row_height))}]
set die_width [expr {$core_width + 2*$m}]
set die_height [expr {$core_height + 2*$m}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $tracks_script

puts [format "outline %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $die_width $die_height [expr {$core_width*$core_height}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width*$core_height)}]]

# kept for the placed report
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block starting_cell_area $cell_area
odb::dbDoubleProperty_create $block starting_macro_area $macro_area

write_db $flow_dir/floorplan.odb
