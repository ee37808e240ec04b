# scan ports, at 40% of the period of the clock that owns their chain
set clock_of_pin {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -data_pins] {
    dict set clock_of_pin [get_full_name $pin] [get_name $clock]
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_of_pin [get_full_name $pin] [get_name $clock]
  }
}

# a port whose chain is not stitched yet reaches no register and gets no delay
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set owner ""
  foreach pin $pins {
    if {[dict exists $clock_of_pin [get_full_name $pin]]} {
      set owner [dict get $clock_of_pin [get_full_name $pin]]
    }
  }
  if {$owner eq ""} continue
  set budget [expr {0.4 * [get_property [get_clocks $owner] period]}]
  set outside [at_mean_arrival $owner]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max $budget $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max $budget $port
    set_output_delay {*}$outside -min 0 $port
  }
}
