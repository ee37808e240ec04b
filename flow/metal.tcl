source flow/corners.tcl
source flow/metal_settings.tcl
read_db $::env(SPARE_FLOW_DIR)/spares.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal fix: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal fix: [$inst getName] $pin has no net"
  }
  return $net
}

proc loads_of {net master_pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp $master_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# tapped nets, each found from the pins of named registers
set nets {}
foreach {name tap} $metal_taps {
  set kind [lindex $tap 0]
  switch $kind {
    qn {
      set net [pin_net [register [lindex $tap 1]] QN]
    }
    d {
      set net [pin_net [register [lindex $tap 1]] D]
    }
    clock {
      set net [pin_net [register [lindex $tap 1]] CLK]
    }
    inverted {
      set inverters [loads_of [pin_net [register [lindex $tap 1]] QN] {^INVx}]
      if {[llength $inverters] != 1} {
        error "metal fix: [llength $inverters] inverters on QN of [lindex $tap 1]"
      }
      set net [pin_net [lindex $inverters 0] Y]
    }
    decode {
      # the AND4 of address bit 0 through its inverter and the QN nets of bits 3:1
      lassign [lrange $tap 1 end] bit0 bit1 bit2 bit3
      set upper [list [pin_net [register $bit1] QN] [pin_net [register $bit2] QN] [pin_net [register $bit3] QN]]
      set bit0_true {}
      foreach inverter [loads_of [pin_net [register $bit0] QN] {^INVx}] {
        lappend bit0_true [pin_net $inverter Y]
      }
      set decoders {}
      foreach gate [loads_of [lindex $upper 0] {^AND4x}] {
        set inputs {}
        foreach pin {A B C D} {
          lappend inputs [pin_net $gate $pin]
        }
        set rest {}
        foreach input $inputs {
          if {$input ni $upper} {
            lappend rest $input
          }
        }
        if {[llength $rest] == 1 && [lindex $rest 0] in $bit0_true} {
          lappend decoders $gate
        }
      }
      if {[llength $decoders] != 1} {
        error "metal fix: [llength $decoders] AND4 gates decode address 1"
      }
      set net [pin_net [lindex $decoders 0] Y]
    }
  }
  dict set nets $name $net
  puts "metal fix: tap $name is [$net getName]"
}

set_routing_layers -signal $metal_layers -clock $metal_layers
global_route -start_incremental

# spares cut from their tie nets and wired to the fix's nets
set touched [dict values $nets]
set added 0
foreach {spare pins} $metal_gates {
  set inst [$block findInst spare_$spare]
  if {$inst eq "NULL"} {
    error "metal fix: no spare_$spare"
  }
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      lappend touched $old
      $iterm disconnect
    }
    if {![dict exists $nets $name]} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set nets $name $net
      lappend touched $net
      incr added
    }
    $iterm connect [dict get $nets $name]
  }
  $inst setDoNotTouch 1
}

# the register input that the fix takes over
lassign $metal_moved_pin pattern pin name
set iterm [[register $pattern] findITerm $pin]
$iterm disconnect
$iterm connect [dict get $nets $name]

set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal fix: [llength $touched] nets cut or made, $added of them new"

global_route -end_incremental

# the router keeps the design's layers, or every wire above the change's would be routed again;
# the router's own options that hold the changed nets to their guides come from tools/
set route_nets [lmap net $touched {$net getName}]
set route_options {}
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $flow_dir/reports
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_options \
  -output_drc $flow_dir/reports/metal_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/metal_antenna.rpt

# spares in use, for the spare map and the census
set table [open $flow_dir/metal_used.tsv w]
puts $table "instance\tkind"
foreach {spare pins} $metal_gates {
  puts $table "spare_$spare\t[[[$block findInst spare_$spare] getMaster] getName]"
}
close $table
write_db $flow_dir/metal.odb
