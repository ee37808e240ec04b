# the block as a parent design sees it: its abstract, its timing view and a netlist that only instantiates it
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design parent
set report [open $::env(READBACK_REPORT) w]

if {$::env(READBACK_SDC) eq ""} {
  # empty outline, the block 20 um inside its lower left corner
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst block]
  set master [$inst getMaster]
  set margin [expr {20 * $dbu}]
  set outline [odb::Rect]
  $outline init 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]
  $block setDieArea $outline
  $inst setLocation $margin $margin
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  puts $report "outline [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set corners {}
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          lappend corners [expr {double($x + $margin) / $dbu}] [expr {double($y + $margin) / $dbu}]
        }
        puts $report "pin [$mterm getName] [$mterm getIoType] [[$shape getTechLayer] getName] $corners"
      }
    }
  }
  foreach shape [$master getObstructions] {
    set corners {}
    foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
      lappend corners [expr {double($x + $margin) / $dbu}] [expr {double($y + $margin) / $dbu}]
    }
    puts $report "obstruction [[$shape getTechLayer] getName] $corners"
  }
} else {
  read_sdc $::env(READBACK_SDC)
  puts $report "time_unit_ps [sta::time_sta_ui 1e-12]"
  foreach port [get_ports *] {
    puts $report "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  }
}
puts $report end
close $report
