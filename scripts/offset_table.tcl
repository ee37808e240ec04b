source flow/corners.tcl
set corner $::env(TIMING_CORNER)
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set parasitics $::env(LAYOUT_DIR)/link_sync_$corner.spef
read_spef $parasitics

proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# an unconstrained pin reads as infinite slack, so it counts as no path
proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "-" }
  format %.1f $worst
}

proc pins_of {ram patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet [get_full_name $ram]/$pattern]
  }
  return $pins
}

set report [open $::env(OFFSET_REPORT) w]
puts $report "corner\t$corner"
puts $report "database\t$flow_dir/final.odb"
puts $report "parasitics\t$parasitics"

# register mean arrival by clock
foreach clock [all_clocks] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set total [expr {$total + [midway $pin]}]
    incr count
  }
  if {$count} {
    puts $report [format "clock\t%s\t%d\t%.1f" [get_name $clock] $count [expr {$total / $count}]]
  }
}

# each sink with its own sides, then the group
source flow/early_groups.tcl
foreach {group master clock_pin captures launches} $early_groups {
  set capture_pins {}
  set launch_pins {}
  foreach ram [get_cells -hierarchical -filter "ref_name == $master"] {
    set pin [get_pins -of_objects $ram -filter "name == $clock_pin"]
    set name [get_full_name $pin]
    puts $report [format "sink\t%s\t%s\t%s\t%.1f" $group $name [get_name [get_property $pin clocks]] [midway $pin]]
    set sink_captures [pins_of $ram $captures]
    set sink_launches [pins_of $ram $launches]
    puts $report "slack\t$name\tcapture\t[worst $sink_captures slack_max]\t[worst $sink_captures slack_min]"
    puts $report "slack\t$name\tlaunch\t[worst $sink_launches slack_max]\t[worst $sink_launches slack_min]"
    lappend capture_pins {*}$sink_captures
    lappend launch_pins {*}$sink_launches
  }
  puts $report "side\t$group\tcapture\t[worst $capture_pins slack_max]\t[worst $capture_pins slack_min]"
  puts $report "side\t$group\tlaunch\t[worst $launch_pins slack_max]\t[worst $launch_pins slack_min]"
}
puts $report "end"
close $report
