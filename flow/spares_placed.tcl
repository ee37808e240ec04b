source flow/load.tcl
source flow/spare_settings.tcl
read_db $flow_dir/placed.odb
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# free stretches of each row, outside taps, end caps and the cut round the macros
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $free $y]} continue
    set kept {}
    foreach stretch [dict get $free $y] {
      lassign $stretch x0 x1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        lappend kept $stretch
        continue
      }
      if {[$box xMin] > $x0} { lappend kept [list $x0 [$box xMin]] }
      if {[$box xMax] < $x1} { lappend kept [list [$box xMax] $x1] }
    }
    dict set free $y $kept
  }
}
set row_ys [lsort -integer [dict keys $free]]

# the free place nearest a centre for a cell, taken from its row
proc take_place {width centre_x centre_y} {
  global free row_ys site_width row_height
  set best {}
  set best_cost 1e18
  foreach y $row_ys {
    if {abs($y + $row_height / 2 - $centre_y) > 4 * $row_height} continue
    set index 0
    foreach stretch [dict get $free $y] {
      lassign $stretch x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($centre_x - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        set cost [expr {abs($x + $width / 2 - $centre_x) + abs($y + $row_height / 2 - $centre_y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $index $x]
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "no free place for a spare near $centre_x $centre_y" }
  lassign $best y index x
  lassign [lindex [dict get $free $y] $index] x0 x1
  set pieces {}
  if {$x > $x0} { lappend pieces [list $x0 $x] }
  if {$x + $width < $x1} { lappend pieces [list [expr {$x + $width}] $x1] }
  dict set free $y [lreplace [dict get $free $y] $index $index {*}$pieces]
  return [list $x $y]
}

# groups found by flow/spare_groups.tcl on the placed database
set groups {}
set table [open $::env(SPARE_GROUPS)]
gets $table
while {[gets $table line] >= 0} {
  lappend groups [split $line \t]
}
close $table

# one complete group round each centre, ahead of the clock tree and routing
set spares {}
set ties {}
set centres {}
foreach group $groups {
  lassign $group label source x_um y_um
  set cells {}
  foreach {kind master count} $spare_group_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells spare_${label}_${kind}_$index $master
    }
  }

  set centre_x [expr {round($x_um * $dbu)}]
  set centre_y [expr {round($y_um * $dbu)}]
  set inputs {}
  foreach {name master} $cells {
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    lassign [take_place [$cell getWidth] $centre_x $centre_y] x y
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares $inst
    dict set centres $name [list $x_um $y_um]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        lappend inputs $iterm
      }
    }
  }

  set tie_master [$db findMaster $spare_tie_cell]
  set tie_count [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${label}_tie_$index]
    lassign [take_place [$tie_master getWidth] $centre_x $centre_y] x y
    $tie setOrient [dict get $orients $y]
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    lappend ties $tie
    dict set centres [$tie getName] [list $x_um $y_um]
    set net [odb::dbNet_create $block spare_${label}_low_$index]
    $net setSigType SIGNAL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
}
puts "spares: [llength $groups] groups, [llength $spares] spare cells, [llength $ties] tie cells"

# the groups stand where they were put, and the design's cells make room, since nothing is
# routed yet; they stay fixed, so that later legalisation cannot carry them out of their group
detailed_placement
improve_placement
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}
global_connect
check_placement

set farthest 0
foreach inst [concat $spares $ties] {
  lassign [dict get $centres [$inst getName]] x_um y_um
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {abs($x / double($dbu) - $x_um) + abs($y / double($dbu) - $y_um)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts "spares: farthest cell [format %.1f $farthest] um from its group centre"
if {$farthest > $spare_spread} {
  error "a spare lies [format %.1f $farthest] um from its group centre, over $spare_spread um"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $flow_dir/spares_placed.odb
