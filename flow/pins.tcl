source flow/load.tcl
read_db $flow_dir/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# spreads the ports evenly over a stretch of one edge, in the order given
proc place_edge {ports edge layer from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set at [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $at] }
      east  { set location [list $::die_width $at] }
      north { set location [list $at $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

proc lane_ports {prefix lane slot} {
  set ports {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports "${prefix}_word\[[expr {64 * $slot + $bit}]\]"
  }
  lappend ports "${prefix}_valid\[$slot\]"
  return $ports
}

# west, group A in the south half and group B in the north half, lanes in order
set middle [expr {$die_height / 2}]
foreach {prefix first_lane from to} [list rxa 0 $pin_edge_margin $middle rxb 8 $middle [expr {$die_height - $pin_edge_margin}]] {
  set ports {}
  for {set slot 0} {$slot < 8} {incr slot} {
    if {$slot == 4} { lappend ports clk_$prefix rst_${prefix}_n }
    lappend ports {*}[lane_ports $prefix [expr {$first_lane + $slot}] $slot]
  }
  place_edge $ports west $pin_layer_west_east $from $to
}

# east, slots in order with the core clock and release in the middle
set ports {}
for {set slot 0} {$slot < 16} {incr slot} {
  if {$slot == 8} { lappend ports clk_core rst_core_n east_release }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports "east_data\[[expr {64 * $slot + $bit}]\]"
  }
  lappend ports "east_valid\[$slot\]" "east_done\[$slot\]"
}
place_edge $ports east $pin_layer_west_east $pin_edge_margin [expr {$die_height - $pin_edge_margin}]

# north: scan pairs at both ends, register port and dma round the config clock, transmit block
set register_ports [list cfg_req cfg_write]
for {set bit 0} {$bit < 12} {incr bit} { lappend register_ports "cfg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend register_ports "cfg_wdata\[$bit\]" "cfg_rdata\[$bit\]" }
lappend register_ports cfg_ack dma_clr dma_breq dma_sreq dma_lsreq
set half [expr {[llength $register_ports] / 2}]
set ports {}
for {set chain 0} {$chain < 8} {incr chain} { lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend ports scan_en scan_mode
lappend ports {*}[lrange $register_ports 0 [expr {$half - 1}]] clk_cfg rst_cfg_n {*}[lrange $register_ports $half end]
lappend ports tx_arrive tx_parity
for {set chain 8} {$chain < 16} {incr chain} { lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_edge $ports north $pin_layer_north $pin_edge_margin [expr {$die_width - $pin_edge_margin}]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} { error "$unplaced ports have no pin" }

write_db $flow_dir/pins.odb
