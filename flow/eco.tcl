source flow/corners.tcl
read_db $flow_dir/route.odb
set ::clock_tree_built 1
source flow/timing.tcl
# a trial of the stage can add constraints that make it find something to repair
if {[info exists ::env(EXTRA_SDC)]} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/route_$corner.spef
}

file mkdir $flow_dir/reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_before_electrical.rpt

# pins and places of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
remove_fillers
set before [net_pins]
global_route -start_incremental
# the timer holds a port under case analysis constant and leaves the slew of the tree behind it
# alone, so a layout can name such ports to be freed for the electrical repair alone
if {![info exists eco_free_ports]} {
  set eco_free_ports {}
}
dict for {port value} $eco_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
dict for {port value} $eco_free_ports {
  set_case_analysis $value [get_ports $port]
}

# a layout can name input ports whose buffer is sized up, where a weak buffer on a long net
# made the port's timing depend on the extraction by more than the views may differ from sign-off
if {![info exists eco_port_buffers]} {
  set eco_port_buffers {}
}
dict for {pattern master} $eco_port_buffers {
  foreach port [get_ports $pattern] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] $master
      }
    }
  }
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# fill and supplies
# the rows are filled again before routing, so no wire meets a new decap.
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

# new routes for the touched nets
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
write_db $flow_dir/eco.odb

# timing after the repair, on the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_after_electrical.rpt
