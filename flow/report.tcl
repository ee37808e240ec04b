source flow/load.tcl
read_db $flow_dir/placed.odb
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc box {rect} { format {[%s, %s, %s, %s]} [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] }
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

set json {}
lappend json "\"die\": [box [$block getDieArea]]"
lappend json "\"core\": [box [$block getCoreArea]]"
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [[odb::dbDoubleProperty_find $block starting_cell_area] getValue]
set macro_area [[odb::dbDoubleProperty_find $block starting_macro_area] getValue]
lappend json [format {"starting_utilization": %.4f} [expr {($cell_area + $macro_area) / $core_area}]]

# macros, with rows that reach into their halo
set macros {}
set placed_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    if {[$master getType] ne "CORE_WELLTAP"} {
      set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr placed_cells
    }
    continue
  }
  set bbox [$inst getBBox]
  set reach [expr {round($macro_halo * $dbu) - 1}]
  set intruding 0
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect xMax] > [$bbox xMin] - $reach && [$rect xMin] < [$bbox xMax] + $reach &&
        [$rect yMax] > [$bbox yMin] - $reach && [$rect yMin] < [$bbox yMax] + $reach} {
      incr intruding
    }
  }
  set clocks {}
  foreach pin {wclk rclk clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { lappend clocks "[quote $pin]: [quote [source_port [$iterm getNet]]]" }
  }
  lappend macros [format {{"name": %s, "master": %s, "orient": %s, "box": %s, "rows_in_halo": %d, "clocks": {%s}}} \
    [quote [$inst getName]] [quote [$master getName]] [quote [$inst getOrient]] [box $bbox] $intruding [join $clocks ", "]]
}
lappend json "\"macros\": \[\n  [join $macros ",\n  "]\n\]"
lappend json [format {"placed_cells": %d, "placed_cell_area": %.1f} $placed_cells $placed_area]

# pins by edge
set pins {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rect [$bterm getBBox]
  set edges [list west [expr {[$rect xMin] - [$die xMin]}] east [expr {[$die xMax] - [$rect xMax]}] \
    south [expr {[$rect yMin] - [$die yMin]}] north [expr {[$die yMax] - [$rect yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
  set layer ""
  foreach bpin [$bterm getBPins] { foreach shape [$bpin getBoxes] { set layer [[$shape getTechLayer] getName] } }
  lappend pins [format {%s: [%s, %s, %s, %s]} [quote [$bterm getName]] [quote $side] [quote $layer] \
    [um [$rect xCenter]] [um [$rect yCenter]]]
}
lappend json "\"pins\": {\n  [join $pins ",\n  "]\n}"

# scan chains, traced from their ports
set clock_of {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {$inst ne "NULL"} { dict set clock_of [$inst getName] [get_name $clock] }
  }
}
set scan_masters [dict values $scan_twins]
proc next_scan_input {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 16} {
    incr seen
    set buffer ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      set master [[$iterm getInst] getMaster]
      if {[llength [$master getMTerms]] <= 4 && [regexp {^(BUF|INV|HB)} [$master getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { return "" }
    set net "NULL"
    foreach iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  }
  return ""
}
proc reaches_port {net name} {
  set seen 0
  while {$net ne "NULL" && $seen < 16} {
    incr seen
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
    set buffer ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { return 0 }
    set net "NULL"
    foreach iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  }
  return 0
}

set chains {}
set chained 0
for {set port 0} {$port < $scan_chain_count} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set counts {}
  set length 0
  set last ""
  while {[set si [next_scan_input $net]] ne ""} {
    set flop [$si getInst]
    set clock [expr {[dict exists $clock_of [$flop getName]] ? [dict get $clock_of [$flop getName]] : "none"}]
    dict incr counts $clock
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$length > 100000} break
  }
  set ends_on_port [expr {$last ne "" && [reaches_port $net "scan_out\[$port\]"]}]
  set foreign [expr {$last ne "" && [fed_from_outside $last [lindex [dict keys $counts] 0]]}]
  incr chained $length
  set domains [join [lmap {clock count} $counts { format {%s: %d} [quote $clock] $count }] ", "]
  lappend chains [format {{"port": %d, "length": %d, "domains": {%s}, "ends_on_scan_out": %s, "last": %s, "last_fed_from_outside": %s}} \
    $port $length $domains [expr {$ends_on_port ? "true" : "false"}] [quote [expr {$last eq "" ? "" : [$last getName]}]] \
    [expr {$foreign ? "true" : "false"}]]
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $scan_masters} { incr scan_flops }
  if {[dict exists $scan_twins $name]} { incr plain_flops }
}
lappend json "\"scan_chains\": \[\n  [join $chains ",\n  "]\n\]"
lappend json [format {"scan_flops": %d, "chained_flops": %d, "plain_flops_left": %d} $scan_flops $chained $plain_flops]

# placed timing at the slow corner
estimate_parasitics -placement
lappend json [format {"setup_wns_ps": %.1f, "setup_tns_ps": %.1f, "hold_wns_ps": %.1f} \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

set out [open $flow_dir/placed.json w]
puts $out "\{\n[join $json ",\n"]\n\}"
close $out
