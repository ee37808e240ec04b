# the hand-off constraints on the block's own netlist and parasitics, without the sign-off command's SDC procedures
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design link_sync
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)

set report [open $::env(READBACK_REPORT) w]
puts $report "time_unit_ps [sta::time_sta_ui 1e-12]"
foreach port [get_ports *] {
  puts $report "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}

# untimed ports whose registers see no rising clock edge, as behind a clock gate whose test enable is held
foreach port [get_ports *] {
  if {[get_property $port slack_max] ne "INF" && [get_property $port slack_min] ne "INF"} continue
  if {[get_property $port direction] eq "input"} {
    set registers [get_cells -quiet -of_objects [get_fanout -from $port -endpoints_only -flat]]
  } else {
    set registers [get_cells -quiet -of_objects [get_fanin -to $port -startpoints_only -flat]]
  }
  foreach register $registers {
    set clock_pin [lindex [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] 0]
    if {$clock_pin ne "" && [get_property $clock_pin arrival_max_rise] in {INF -INF}} {
      puts $report "unclocked [get_full_name $port]"
      break
    }
  }
}

# clock arrival at each register that a port budget counts from
set names [open $::env(READBACK_REFERENCES)]
foreach name [split [string trim [read $names]] \n] {
  set pin [get_pins $name]
  puts $report "reference $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $names
puts $report end
close $report
