source flow/load.tcl
read_db $flow_dir/place.odb
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
set scan_masters [dict values $scan_twins]
set domains {}
foreach clock [all_clocks] {
  set flops {}
  foreach register [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
  if {[llength $flops]} { dict set domains [get_name $clock] $flops }
}

# chains per domain in proportion to its flops: each further chain goes to the domain with the longest chains
set shares {}
dict for {clock flops} $domains { dict set shares $clock 1 }
while {[tcl::mathop::+ {*}[dict values $shares]] < $scan_chain_count} {
  set longest ""
  dict for {clock count} $shares {
    set length [expr {double([llength [dict get $domains $clock]]) / $count}]
    if {$longest eq "" || $length > $most} {
      set longest $clock
      set most $length
    }
  }
  dict incr shares $longest
}

# a chain runs down the west half of its strip and back up the east half, in bands of rows
set band 1.08
proc snake {flops downward} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    set key [expr {int(floor($y / $::band))}]
    if {$downward} { set key [expr {-$key}] }
    lappend banded [list $key $x $flop]
  }
  set order {}
  set direction 1
  set previous ""
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lassign $entry key x flop
    if {$key ne $previous} {
      if {$previous ne ""} { lappend order {*}[expr {$direction ? $row : [lreverse $row]}] }
      set row {}
      set direction [expr {!$direction}]
      set previous $key
    }
    lappend row $flop
  }
  lappend order {*}[expr {$direction ? $row : [lreverse $row]}]
  return $order
}

set chains {}
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set flops [lsort -real -index 1 $flops]
  set size [expr {double([llength $flops]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {int(round($strip * $size))}] [expr {int(round(($strip + 1) * $size)) - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
    set order [lmap flop $order { lindex $flop 0 }]
    # no chain ends on a flop that samples another clock or a port, as synchronizer first stages do
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [fed_from_outside [lindex $order $end] $clock]} { incr end -1 }
    if {$end < [llength $order] - 1} {
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }
    lappend chains [list $clock [lindex $flops [expr {int(round($strip * $size))}] 1] $order]
  }
}

# chains from west to east take the scan ports from west to east
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index [[$bterm getBBox] xMin]]
  }
}
set ports [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]
set chains [lsort -real -index 1 $chains]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# chain list for the shift simulation, scan-in first
set chain_list [open $flow_dir/scan_chains.txt w]

# stitch, and drop the constant that held the scan output low
foreach chain $chains port $ports {
  lassign $chain clock x order
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  puts $chain_list "chain ${clock}_$port scan_in\[$port\] scan_out\[$port\]"
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    puts $chain_list [$flop getName]
  }
  set out [$block findBTerm "scan_out\[$port\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} break
    set driver [lindex [$old getITerms] 0]
    odb::dbNet_destroy $old
    if {$driver eq ""} break
    set cell [$driver getInst]
    set old "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set old [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
  }
  puts [format "scan chain %2d  %-8s %5d flops, from %s to %s" $port $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

close $chain_list

write_db $flow_dir/scan_chains.odb
