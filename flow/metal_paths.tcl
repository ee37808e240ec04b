source flow/corners.tcl
source flow/metal_settings.tcl
read_db $flow_dir/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_DIR)/link_sync_$::env(TIMING_CORNER).spef

set corner $::env(TIMING_CORNER)
set delay [expr {$corner eq "ss" ? "max" : "min"}]

proc worst {label args} {
  global corner delay
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "$corner $label: no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "%s %s: %.1f ps from %s" $corner $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

# the fix's flop and the register that it drives
worst "full seen D" -to [get_pins spare_north_port_flop_0/D]
worst "cfg_rdata9 D" -to [get_pins {register_port.cfg_rdata\[9\]$_DFFE_PP_/D}]
worst "cfg_rdata9 D from clk_core" -from [get_clocks clk_core] -to [get_pins {register_port.cfg_rdata\[9\]$_DFFE_PP_/D}]

# every path through a tapped register output
foreach {name tap} $metal_taps {
  set kind [lindex $tap 0]
  if {$kind ni {qn inverted}} {
    continue
  }
  set pattern [string map {{\[} {\\[} {\]} {\\]}} [string range [lindex $tap 1] 1 end]]
  foreach pin [get_pins -quiet "${pattern}*/QN"] {
    worst "through $name [get_full_name $pin]" -through $pin
  }
}

# arrival of every clk_cfg sink
set arrivals {}
foreach pin [all_registers -clock clk_cfg -clock_pins] {
  lappend arrivals [get_property $pin arrival_$delay]
}
set arrivals [lsort -real $arrivals]
puts [format "%s clk_cfg sinks: %d, arrival %.1f to %.1f ps, spread %.1f ps" $corner [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
