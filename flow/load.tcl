source flow/settings.tcl
set_thread_count $thread_count
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# the port that drives a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
    }
  }
  return ""
}

# whether a flop samples a port or a register of another clock, through any arc
proc fed_from_outside {inst clock} {
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat -trace_arcs all] {
    if {[get_property $start is_register_clock] != 1} { return 1 }
    foreach other [get_property $start clocks] {
      if {[get_name $other] ne $clock} { return 1 }
    }
  }
  return 0
}
