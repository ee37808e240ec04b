source flow/corners.tcl
set release_dir $::env(RELEASE_FLOW_DIR)
read_db $release_dir/route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $release_dir/route_$corner.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports
report_worst_slack -max
report_worst_slack -min

# cells, nets and ports of the change, from flow/eco_cones.py
source $::env(ECO_EDITS)

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {double([$box xCenter])}] [expr {double([$box yCenter])}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} $master
}

# release state, and a count of release cells that have left their place
proc moved_cells {step} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::release_cells $name] && [lindex [dict get $::release_cells $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: $moved release cells moved after $step"
  return $moved
}
set release_cells {}
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend places "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins]

# fill comes out now and back later wherever no new cell landed
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# new cells; registers become the release's scan flop
set created {}
set registers {}
foreach {name master} $eco_cells {
  if {$name in $eco_registers} {
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  dict set created $name $inst
  if {$name in $eco_registers} {
    lappend registers $inst
  }
}

# nets that the change drives in the release keep their loads; drivers of changed ports go
set removed_drivers {}
foreach port $eco_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend removed_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
}

proc boundary_net {key} {
  global block eco_boundary
  lassign [dict get $eco_boundary $key] kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    return [$bterm getNet]
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: no release instance $name" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[db_name $name]_$pin"]
    $iterm connect $net
  }
  return $net
}

# connections
set boundary_nets {}
set clock_pins {}
foreach {name pin role kind net_name} $eco_pins {
  set iterm [[dict get $created $name] findITerm $pin]
  switch $kind {
    eco {
      set net [$block findNet [db_name $net_name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $net_name]]
      }
    }
    boundary {
      if {$pin eq "CLK"} {
        lappend clock_pins $iterm
        continue
      }
      set net [boundary_net $net_name]
      dict set boundary_nets [$net getName] $net
    }
    port {
      set net [[$block findBTerm $net_name] getNet]
    }
  }
  $iterm connect $net
}
puts "eco: [dict size $created] cells, [llength $registers] registers, [dict size $boundary_nets] release nets read"

# dead gates behind the old port drivers
set removed {}
set candidates $removed_drivers
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[$inst getName] in $removed} continue
  if {[is_physical [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { set used 1 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { set used 1 }
    }
  }
  if {$used} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} { lappend inputs $net }
  }
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend candidates [$iterm getInst] }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
}
puts "eco: [llength $removed] cells removed"
set cell_report [open $flow_dir/reports/eco_cells.txt w]
foreach name $removed {
  puts $cell_report "removed $name"
}

# start places: a port's register and buffer at the port, others at the mean of what they connect to
set fixed_place {}
foreach port $eco_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set place [list [expr {double([$box xCenter])}] [expr {double([$box yCenter])}]]
  set net [$bterm getNet]
  set inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
  }
  # the port's driver and the register behind it, through buffers and inverters
  for {set depth 0} {$depth < 4 && $inst ne ""} {incr depth} {
    dict set fixed_place [$inst getName] $place
    if {$inst in $registers} break
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [dict exists $created [string map {\\[ [ \\] ]} [[$other getInst] getName]]]} {
          set next [$other getInst]
        }
      }
    }
    set inst $next
  }
}

# a slot's select logic starts at its valid flag register, its output logic at its pins
foreach {name group} $eco_groups {
  set inst [dict get $created $name]
  if {[dict exists $fixed_place [$inst getName]]} continue
  if {[regexp {slots\[(\d+)\]\.slot_status$} $group -> slot]} {
    set anchor [$block findInst [db_name "crossbar.slots\[$slot\].slot_flags\[0\]\$_SDFF_PP0_"]]
    if {$anchor eq "NULL"} { error "eco: no valid flag register in slot $slot" }
    dict set fixed_place [$inst getName] [location $anchor]
  } elseif {[regexp {slots\[(\d+)\]\.east_status$} $group -> slot]} {
    set box [[$block findBTerm "east_data\[[expr {64 * $slot + 60}]\]"] getBBox]
    dict set fixed_place [$inst getName] [list [expr {double([$box xCenter])}] [expr {double([$box yCenter])}]]
  }
}

set place {}
set die [$block getDieArea]
set centre [list [expr {double([$die xCenter])}] [expr {double([$die yCenter])}]]
dict for {name inst} $created {
  if {[dict exists $fixed_place [$inst getName]]} {
    dict set place [$inst getName] [dict get $fixed_place [$inst getName]]
  } else {
    dict set place [$inst getName] $centre
  }
}
proc pin_place {iterm} {
  global place
  set inst [$iterm getInst]
  if {[dict exists $place [$inst getName]]} { return [dict get $place [$inst getName]] }
  location $inst
}
for {set pass 0} {$pass < 30} {incr pass} {
  dict for {name inst} $created {
    if {[dict exists $fixed_place [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[dict exists $boundary_nets [$net getName]]} {
        # a release net counts by its driver alone, since its loads are spread
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lassign [pin_place $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xCenter]
          lappend ys [$box yCenter]
        }
        continue
      }
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lassign [pin_place $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {[llength $xs]} {
      dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
dict for {name inst} $created {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# release cells stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
moved_cells "placement"

write_db $flow_dir/eco_placed.odb

# clock: the nearest crossbar flag register's leaf, which no gate sits on
set flag_registers {}
foreach inst [$block getInsts] {
  if {[string match {crossbar.slots*.slot_flags*} [$inst getName]] || [string match {crossbar.slots*.east_flags*} [$inst getName]]} {
    if {[dict exists $release_cells [$inst getName]]} { lappend flag_registers $inst }
  }
}
set leaves {}
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set here [location $inst]
  set nearest ""
  foreach flag $flag_registers {
    set gap [distance $here [location $flag]]
    if {$nearest eq "" || $gap < $best} {
      set nearest $flag
      set best $gap
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  $iterm connect $net
  dict incr leaves [$net getName]
}
puts "eco: [llength $clock_pins] registers on [dict size $leaves] clock_core leaves"

# scan: each register joins a clk_core chain that runs within reach of it, the
# shortest such chain first, so that no scan wire crosses the die
set chain_file [open $release_dir/scan_chains.txt]
set chains {}
set order {}
foreach line [split [read $chain_file] \n] {
  if {$line eq ""} continue
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    lappend order $chain
    dict set chains $chain header $line
    dict set chains $chain members {}
    continue
  }
  dict with chains $chain { lappend members $line }
}
close $chain_file
set core_chains [lsearch -all -inline -glob $order clk_core_*]
# members within 25 um
set scan_reach [expr {25.0 * $dbu}]

# whether a flop's output reaches an output port through at most three cells, as
# on the east data paths, where a scan wire would cost port timing
proc drives_port {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { return 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# members that may take a new register ahead of them: neither they nor the flop
# ahead of them is a synchronizer stage, and the flop ahead drives no port
set anchors {}
foreach chain $core_chains {
  set previous ""
  set box [[$block findBTerm "scan_in\[[lindex [split $chain _] end]\]"] getBBox]
  set previous_place [list [expr {double([$box xCenter])}] [expr {double([$box yCenter])}]]
  foreach member [dict get $chains $chain members] {
    set inst [$block findInst $member]
    set place [location $inst]
    if {![string match *.stage* $member] && ![string match *.stage* $previous] &&
        ($previous eq "" || ![drives_port [$block findInst $previous]])} {
      dict lappend anchors $chain [list $member $place $previous_place]
    }
    set previous $member
    set previous_place $place
  }
}

# the chains within reach of a register, and in each the member where it adds the
# least scan wire
set length {}
foreach chain $core_chains {
  dict set length $chain [llength [dict get $chains $chain members]]
}
set nearest_in {}
set choices {}
foreach inst $registers {
  set here [location $inst]
  set near {}
  foreach chain $core_chains {
    set closest ""
    set least ""
    foreach anchor [dict get $anchors $chain] {
      lassign $anchor member place previous_place
      set gap [distance $here $place]
      if {$closest eq "" || $gap < $closest} { set closest $gap }
      set added [expr {[distance $previous_place $here] + $gap - [distance $previous_place $place]}]
      if {$least eq "" || $added < $least} {
        set least $added
        set pick_member $member
      }
    }
    dict set nearest_in [$inst getName] $chain [list $pick_member $least]
    if {$closest <= $scan_reach} { lappend near $chain }
  }
  if {![llength $near]} {
    set near [list [lindex [lsort -real -index 1 [lmap chain $core_chains {
      list $chain [lindex [dict get $nearest_in [$inst getName] $chain] 1]
    }]] 0 0]]
  }
  lappend choices [list [llength $near] [$inst getName] $near]
}
set placed_in {}
set added_wire 0.0
foreach choice [lsort -integer -index 0 $choices] {
  lassign $choice count name near
  set pick ""
  foreach chain $near {
    set gap [lindex [dict get $nearest_in $name $chain] 1]
    if {$pick eq "" || [dict get $length $chain] < [dict get $length $pick] ||
        ([dict get $length $chain] == [dict get $length $pick] && $gap < $pick_gap)} {
      set pick $chain
      set pick_gap $gap
    }
  }
  dict set placed_in $name [list $pick [lindex [dict get $nearest_in $name $pick] 0]]
  set added_wire [expr {$added_wire + $pick_gap / $dbu}]
  dict incr length $pick
}
puts [format "eco: scan links add %.0f um of wire" $added_wire]

# stitch ahead of the member
foreach inst $registers {
  lassign [dict get $placed_in [$inst getName]] chain member
  set next [$block findInst $member]
  set input [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $input
  set output [[$inst findITerm QN] getNet]
  [$next findITerm SI] connect $output
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set members [dict get $chains $chain members]
  set index [lsearch -exact $members $member]
  dict set chains $chain members [linsert $members $index [$inst getName]]
}
set chain_file [open $flow_dir/scan_chains.txt w]
foreach chain $order {
  puts $chain_file [dict get $chains $chain header]
  foreach member [dict get $chains $chain members] {
    puts $chain_file $member
  }
  puts [format "scan chain %-14s %5d flops" $chain [llength [dict get $chains $chain members]]]
}
close $chain_file

# repair acts on the new cells and the release nets that they load
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} { set_dont_touch [sta::db_inst_to_sta $inst] }
}
set guarded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $boundary_nets [$net getName]]} continue
  if {[dict exists $before [$net getName]]} {
    set_dont_touch [sta::db_net_to_sta $net]
    lappend guarded $net
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells *status*]] -group_path_count 5 \
  > $flow_dir/reports/eco_grt_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells *status*]] -group_path_count 5 \
  > $flow_dir/reports/eco_grt_hold.rpt

global_route -start_incremental
repair_design
moved_cells "slew repair"
repair_timing -setup -setup_margin 5 -skip_cell_moves
moved_cells "setup repair"
repair_timing -hold -hold_margin 10
moved_cells "hold repair"
# release cells stay locked from the first legalization to here
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[moved_cells "legalization"]} {
  error "eco: release cells moved"
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name] && [lindex [dict get $release_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
  $inst setDoNotTouch 0
}
foreach net $guarded {
  $net setDoNotTouch 0
}
puts "eco: $resized release cells resized"

# fill back where nothing new landed, then the gaps
set occupied {}
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]]} {
    lappend occupied [$inst getBBox]
  }
}
set restored 0
foreach entry $fill {
  lassign $entry name master origin orient
  set cell [$db findMaster $master]
  lassign $origin x y
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set clash 0
  foreach box $occupied {
    if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
      set clash 1
      break
    }
  }
  if {$clash} continue
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
puts "eco: [llength $fill] fill cells taken out, $restored put back"
foreach entry $fill {
  if {[$block findInst [lindex $entry 0]] eq "NULL"} {
    puts $cell_report "removed [lindex $entry 0]"
  }
}
close $cell_report

# the legalizer reads the rows again, with the fill that came back, before it fills the gaps
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fillers {}
foreach flavor $filler_flavors {
  set tag [string map {VT ""} $flavor]
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${size}_ASAP7_75t_$tag
  }
}
filler_placement -prefix ECO_FILL_ $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $flow_dir/reports/eco_placement.rpt} message]} {
  write_db $flow_dir/eco_failed.odb
  error $message
}

# routes for the nets whose pins changed
set after [net_pins]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/eco_antenna.rpt
write_db $flow_dir/eco.odb

# timing on the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins -of_objects [get_cells *status*]] -group_path_count 5 \
  > $flow_dir/reports/eco_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells *status*]] -group_path_count 5 \
  > $flow_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_electrical.rpt
