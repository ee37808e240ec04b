source flow/load.tcl
read_db $flow_dir/placed.odb
source flow/timing.tcl

# fault cases of the check itself
if {[info exists ::env(EXTRA_SDC)]} {
  source $::env(EXTRA_SDC)
}

set block [ord::get_db_block]
set misses 0

# unconstrained endpoints and other timing set-up faults
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  puts "flow check: timing set-up is incomplete"
  incr misses
}

# macros inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "flow check: macro [$inst getName] lies outside the core"
    incr misses
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "flow check: macro [$inst getName] is off the manufacturing grid"
    incr misses
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "flow check: macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    incr misses
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "flow check: macros [$inst getName] and [$other getName] overlap"
      incr misses
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 18} {
  puts "flow check: [llength $macros] macros placed, 18 expected"
  incr misses
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  puts "flow check: $message"
  incr misses
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "flow check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr misses
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "flow check: $net_name grid: $message"
    incr misses
  }
}

if {$misses} {
  puts "flow checks: $misses misses"
  exit 1
}
puts "flow checks: pass"
