source flow/load.tcl
read_db $flow_dir/scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# lanes by receive clock, then by the first number in the instance name
proc name_index {inst} {
  regexp {(\d+)} [$inst getName] -> index
  return $index
}
set groups {clk_rxa {} clk_rxb {}}
set schedules {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane_buffer_master} {
    dict lappend groups [source_port [[$inst findITerm wclk] getNet]] [list [name_index $inst] $inst]
  }
  if {$master eq $schedule_master} {
    lappend schedules [list [name_index $inst] $inst]
  }
}
set buffers {}
foreach clock {clk_rxa clk_rxb} {
  foreach entry [lsort -integer -index 0 [dict get $groups $clock]] {
    lappend buffers [list [llength $buffers] [lindex $entry 1]]
  }
}
set schedules [lsort -integer -index 0 $schedules]
if {[dict size $groups] != 2 || [llength [dict get $groups clk_rxa]] != 8 || [llength [dict get $groups clk_rxb]] != 8} {
  error "expected 8 lane buffers written on each of clk_rxa and clk_rxb: [dict keys $groups]"
}
if {[llength $schedules] != 2} {
  error "expected 2 schedule RAMs, found [llength $schedules]"
}

# lane buffer field: four rows of four, pins facing east
set buffer_master [[lindex $buffers 0 1] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
# a micron over the least gap, since place_macro snaps to the row grid
set row_pitch [expr {max($core_height / 4, $buffer_height + $lane_row_gap_min + 1.0)}]
set field_y0 [expr {$core_y0 + ($core_height - 4 * $row_pitch) / 2}]
if {$field_y0 + $row_pitch / 2 - $buffer_height / 2 < $core_y0} {
  error "four rows of lane buffers $lane_row_gap_min um apart do not fit the core"
}
set column_pitch [expr {($core_width * $lane_field_share - $input_strip) / 4}]
foreach entry $buffers {
  lassign $entry lane inst
  set row [expr {$lane / 4}]
  set column [expr {$lane % 4}]
  set x [expr {$core_x0 + $input_strip + $column * $column_pitch + $macro_halo}]
  # the pins are reached from M3 and M5 tracks only at one phase of their common pitch
  set x [expr {floor(($x - $lane_buffer_phase) / $track_period) * $track_period + $lane_buffer_phase}]
  set y [expr {$field_y0 + ($row + 0.5) * $row_pitch - $buffer_height / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# schedule RAMs at mid height, pins facing the barrier logic between them
set schedule_master_object [[lindex $schedules 0 1] getMaster]
set schedule_width [expr {double([$schedule_master_object getWidth]) / $dbu}]
set schedule_height [expr {double([$schedule_master_object getHeight]) / $dbu}]
set field_end [expr {$core_x0 + $core_width * $lane_field_share}]
set y [expr {$core_y0 + ($core_height - $schedule_height) / 2}]
set x [expr {$field_end + $macro_halo}]
place_macro -macro_name [[lindex $schedules 0 1] getName] -location [list $x $y] -orientation MY
set x [expr {$x + $schedule_width + $schedule_gap}]
place_macro -macro_name [[lindex $schedules 1 1] getName] -location [list $x $y] -orientation R0

foreach entry [concat $buffers $schedules] {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  if {[[$inst getMaster] getName] eq $lane_buffer_master} {
    set phase [expr {fmod(double([[$inst getBBox] xMin]) / $dbu, $track_period)}]
    if {abs($phase - $lane_buffer_phase) > 0.0005} {
      error "[$inst getName] sits at track phase $phase um, not $lane_buffer_phase um"
    }
  }
  set box [$inst getBBox]
  puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $flow_dir/macros.odb
