source flow/corners.tcl
source flow/spare_settings.tcl
read_db $::env(RELEASE_FLOW_DIR)/route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# groups found by flow/spare_groups.tcl
set groups {}
set table [open $::env(SPARE_GROUPS)]
gets $table
while {[gets $table line] >= 0} {
  lappend groups [split $line \t]
}
close $table

remove_fillers
global_route -start_incremental

# nothing of the release moves
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# one complete group round each centre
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
  set width 0
  foreach {name master} $cells {
    incr width [[$db findMaster $master] getWidth]
  }

  # cells side by side on two rows about the centre, ahead of legalisation
  set x0 [expr {round($x_um * $dbu) - $width / 4}]
  set y0 [expr {round($y_um * $dbu)}]
  set x $x0
  set row 0
  set inputs {}
  foreach {name master} $cells {
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    dict set centres $name [list $x_um $y_um]
    incr x [$cell getWidth]
    if {$row == 0 && $x - $x0 >= $width / 2} {
      set x $x0
      set row 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        lappend inputs $iterm
      }
    }
  }

  # tie cells, each for a share of the inputs
  set tie_master [$db findMaster $spare_tie_cell]
  set tie_count [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${label}_tie_$index]
    $tie setLocation [expr {$x0 + $index * [$tie_master getWidth]}] [expr {$y0 - $row_height}]
    $tie setPlacementStatus PLACED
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

# into free sites; the release's cells stay locked
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}

# how far legalisation took each cell from its group's centre
set farthest 0
foreach inst [concat $spares $ties] {
  lassign [dict get $centres [$inst getName]] x_um y_um
  lassign [$inst getLocation] x y
  set distance [expr {abs($x / double($dbu) - $x_um) + abs($y / double($dbu) - $y_um)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts "spares: farthest cell [format %.1f $farthest] um from its group centre"

# fill, as the release has it
set fillers {}
foreach flavor $filler_flavors {
  set tag [string map {VT ""} $flavor]
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${size}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement

# tie nets
file mkdir $flow_dir/reports
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/reports/spares_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/spares_antenna.rpt
write_db $flow_dir/spares.odb
