source flow/load.tcl
read_db $flow_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# every scan flop shifts on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# new instance under the old name, since the twin has two more pins
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops $swapped"

write_db $flow_dir/scan_swap.odb
