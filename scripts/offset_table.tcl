source flow/corners.tcl
set corner $::env(TIMING_CORNER)
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_DIR)/link_sync_$corner.spef

proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "-" }
  format %.1f $worst
}

set report [open $::env(OFFSET_REPORT) w]
puts $report "corner\t$corner"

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

# each group: sinks, then both sides
source flow/early_groups.tcl
foreach {group master clock_pin captures launches} $early_groups {
  set capture_pins {}
  set launch_pins {}
  foreach ram [get_cells -hierarchical -filter "ref_name == $master"] {
    set pin [get_pins -of_objects $ram -filter "name == $clock_pin"]
    puts $report [format "sink\t%s\t%s\t%s\t%.1f" $group [get_full_name $pin] \
      [get_name [get_property $pin clocks]] [midway $pin]]
    foreach pattern $captures {
      lappend capture_pins {*}[get_pins -quiet [get_full_name $ram]/$pattern]
    }
    foreach pattern $launches {
      lappend launch_pins {*}[get_pins -quiet [get_full_name $ram]/$pattern]
    }
  }
  puts $report "side\t$group\tcapture\t[worst $capture_pins slack_max]\t[worst $capture_pins slack_min]"
  puts $report "side\t$group\tlaunch\t[worst $launch_pins slack_max]\t[worst $launch_pins slack_min]"
}
puts $report "end"
close $report
