read_db $::env(EQUIV_DB)

# cells without signal pins (taps, fill) have no place in the netlist
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical_only $name]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  dict set physical_only $name [expr {$signals == 0}]
}
set removed [dict keys [dict filter $physical_only value 1]]
puts "left out: $removed"

write_verilog -remove_cells $removed $::env(EQUIV_NETLIST)
