source flow/corners.tcl
source flow/spare_settings.tcl
# the routed release by default, or a placed database where spares go in before the route
if {[info exists ::env(SPARE_BASE_DB)]} {
  read_db $::env(RELEASE_FLOW_DIR)/$::env(SPARE_BASE_DB)
} else {
  read_db $::env(RELEASE_FLOW_DIR)/route.odb
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# registers and macros
set registers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
      [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}] [$inst getName]]
    continue
  }
  if {![regexp {^(SDF|DFF)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set name [string map {\\ ""} [$inst getName]]
  lappend registers [list $name [expr {(double($x) + [$master getWidth] / 2.0) / $dbu}] \
    [expr {(double($y) + [$master getHeight] / 2.0) / $dbu}]]
}
puts "spare groups: [llength $registers] registers, [llength $macros] macros"

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc in_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# registers whose names match a pattern, split into parts along y
proc region_groups {name pattern {parts 1}} {
  set members {}
  foreach register $::registers {
    if {[regexp $pattern [lindex $register 0]]} { lappend members $register }
  }
  if {[llength $members] == 0} {
    error "spare groups: no register matches $pattern"
  }
  set members [lsort -real -index 2 $members]
  set size [expr {int(ceil([llength $members] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set slice [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set label [expr {$parts == 1 ? $name : "${name}_$part"}]
    set xs {}
    set ys {}
    foreach register $slice {
      lappend xs [lindex $register 1]
      lappend ys [lindex $register 2]
    }
    lappend ::groups [list $label flow [median $xs] [median $ys] [llength $slice]]
  }
}

# groups along the data flow
set groups {}
foreach side {a b} {
  for {set lane 0} {$lane < 8} {incr lane} {
    region_groups lane_${side}${lane}_write "^group_${side}\\.lanes\\\[$lane\\\]\\.receiver\\."
    region_groups lane_${side}${lane}_read "^group_${side}\\.lanes\\\[$lane\\\]\\.reader\\."
  }
}
region_groups crossbar {^crossbar\.slots\[[0-9]+\]\.slot_} 4
region_groups barrier {^barrier\.(?!tx_|done_registered|east_release)}
region_groups register_file {^register_file\.} 2
region_groups register_port {^register_port\.(?!cfg_rdata|hold_)}
region_groups queue {^queue\.}
region_groups east_port {^(crossbar\.slots\[[0-9]+\]\.east_|barrier\.(done_registered|east_release))} 3
region_groups north_port {^(register_port\.(cfg_rdata|hold_)|barrier\.tx_)}

# the schedule group stands in the channel between the two banks
set banks [lsearch -all -inline -regexp $macros {barrier\.banks}]
if {[llength $banks] != 2} {
  error "spare groups: [llength $banks] schedule banks found, 2 expected"
}
lassign [lindex $banks 0] ax0 ay0 ax1 ay1
lassign [lindex $banks 1] bx0 by0 bx1 by1
set channel_x [expr {($ax1 < $bx0) ? ($ax1 + $bx0) / 2.0 : ($bx1 + $ax0) / 2.0}]
set channel_y [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2.0}]
lappend groups [list schedule flow $channel_x $channel_y 0]

# distance from a place to the nearest group
proc nearest {x y} {
  set best 1e9
  foreach group $::groups {
    set distance [expr {abs($x - [lindex $group 2]) + abs($y - [lindex $group 3])}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

# regular grid behind the data flow groups
# a grid point is used only where some register lies farther than the bound from every group
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set uncovered {}
foreach register $registers {
  lassign $register name x y
  if {[nearest $x $y] <= $spare_reach} continue
  set column [expr {min($columns - 1, int(($x - $core_x0) / $spare_pitch))}]
  set row [expr {min($rows - 1, int(($y - $core_y0) / $spare_pitch))}]
  dict lappend uncovered [format "x%02d_y%02d" $column $row] $register
}
foreach cell [lsort [dict keys $uncovered]] {
  scan $cell "x%d_y%d" column row
  set x [expr {$core_x0 + ($column + 0.5) * $spare_pitch}]
  set y [expr {$core_y0 + ($row + 0.5) * $spare_pitch}]
  set members [dict get $uncovered $cell]
  # a grid point over a macro gives way to the middle of the registers it serves
  if {[in_macro $x $y]} {
    set xs {}
    set ys {}
    foreach register $members {
      lappend xs [lindex $register 1]
      lappend ys [lindex $register 2]
    }
    set x [median $xs]
    set y [median $ys]
  }
  set x [expr {min(max($x, $core_x0 + $spare_edge), $core_x1 - $spare_edge)}]
  set y [expr {min(max($y, $core_y0 + $spare_edge), $core_y1 - $spare_edge)}]
  lappend groups [list grid_$cell grid $x $y [llength $members]]
}

# a register still beyond the bound gets a group of its own
foreach register $registers {
  lassign $register name x y
  if {[nearest $x $y] <= $spare_reach} continue
  lappend groups [list [format "extra_%02d" [llength $groups]] extra $x $y 1]
}

set farthest 0
foreach register $registers {
  set farthest [expr {max($farthest, [nearest [lindex $register 1] [lindex $register 2]])}]
}
set report [open $::env(SPARE_GROUPS) w]
puts $report "group\tsource\tx_um\ty_um\tregisters"
foreach group $groups {
  lassign $group label source x y count
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%d" $label $source $x $y $count]
}
close $report
puts "spare groups: [llength $groups] groups, farthest register [format %.1f $farthest] um from a group centre"
