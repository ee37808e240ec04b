foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# the tree is measured, so ideal clocks would read as zero insertion
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
report_worst_slack -max
report_worst_slack -min

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $::env(CLOCK_CORNER)"
puts $report "time_unit [sta::unit_scale time]"

# clock edge at each source port
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    puts $report "virtual [get_name $clock]"
    continue
  }
  set source [lindex $sources 0]
  puts $report [format "clock %s %s %s %s" [get_name $clock] [get_full_name $source] \
    [get_property $clock period] [get_property $source arrival_max_rise]]
}

# register and memory clock pins
# a memory's write clock launches nothing, so it is not a register clock to the timer
set memories {}
foreach cell [get_lib_cells -quiet -filter "is_memory==1" */*] {
  lappend memories [get_name $cell]
}
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {![get_property $pin is_register_clock] && [lsearch -exact $memories $master] < 0} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {$clocks eq ""} {
    set clocks "-"
  }
  puts $report [format "sink %s %s %s %s %s %s" [join $clocks ,] [get_full_name $pin] \
    $master [get_property $pin lib_pin_name] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

puts $report "end"
close $report
