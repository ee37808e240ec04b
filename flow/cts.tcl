source flow/corners.tcl
if {[info exists ::env(CTS_INPUT_DB)]} {
  read_db $flow_dir/$::env(CTS_INPUT_DB)
} else {
  read_db $flow_dir/placed.odb
}
set ::clock_tree_built 0
source flow/timing.tcl

# clock wiring on m5 and above
set_wire_rc -clock -layer M5

# clock gates on lvt, x2 or larger
foreach gate [get_cells -hierarchical -filter "is_clock_gate == true"] {
  set master [get_property $gate ref_name]
  if {[regexp {^ICGx1_ASAP7_75t_} $master] || ![regexp {_L$} $master]} {
    replace_cell $gate ICGx2_ASAP7_75t_L
  }
}

# ram clock pins off the tree
# the tree builder puts macros on a tree of their own and balances it against the
# registers, so the RAM clock pins are left out here and tapped early afterwards.
set block [ord::get_db_block]
source flow/early_groups.tcl
foreach {group master clock_pin captures launches} $early_groups {
  set sinks($group) {}
  foreach ram [get_cells -hierarchical -filter "ref_name == $master"] {
    set pin [get_pins -of_objects $ram -filter "name == $clock_pin"]
    set clock [get_name [get_property $pin clocks]]
    lappend sinks($group) [list [get_full_name $pin] $clock]
    [$block findITerm [get_full_name $pin]] disconnect
  }
}

# trees
# CTS_ARGS carries the tree builder's own bound on skew, which the make include
# of the tools sets, so the skew stays within the core budget.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -apply_ndr half {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $flow_dir/reports
report_clock_latency -scenes ss > $flow_dir/reports/cts_tree_latency.rpt
report_clock_skew -scenes ss > $flow_dir/reports/cts_tree_skew.rpt

# early groups
proc register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}

# buffered nets of a clock's tree, with their arrival and the places of their pins
proc tree_taps {clock} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set taps {}
  set nets [get_nets -of_objects [get_property [get_clocks $clock] sources]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_buffer] || [string match early_* [get_full_name $cell]]} continue
      set out [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -of_objects $out]
      set places {}
      foreach iterm [[$block findNet [get_full_name $next]] getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend places [expr {double($x) / $micron}] [expr {double($y) / $micron}]
      }
      lappend taps [list [get_full_name $next] [get_property $out arrival_max_rise] $places]
      lappend nets $next
    }
  }
  return $taps
}

# a memory clock pin loads a net like fifty register pins, so each sink gets a
# buffer of its own. The buffer stands at the nearest pin of the branch, within
# reach, whose arrival comes closest to the offset asked for, so the branch
# takes only a short stub. Later passes move it to correct for the wire, and
# each sink keeps the branch that came closest.
proc hang_early {group pins offset} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach 150.0
  foreach pin $pins {
    dict set miss [lindex $pin 0] 0.0
    dict set kept [lindex $pin 0] {1e9 "" 0 0}
  }

  foreach pass {1 2 3 4} {
    foreach clock [lsort -unique [lmap pin $pins { lindex $pin 1 }]] {
      dict set latency $clock [register_latency $clock]
      dict set taps $clock [tree_taps $clock]
    }

    foreach pin $pins {
      lassign $pin name clock
      set iterm [$block findITerm $name]
      lassign [$iterm getAvgXY] found sink_x sink_y
      set sink_x [expr {double($sink_x) / $micron}]
      set sink_y [expr {double($sink_y) / $micron}]

      if {$pass < 4} {
        if {$pass > 1 && abs([dict get $miss $name]) <= 10.0} continue
        set target [expr {[dict get $latency $clock] - $offset - 30.0 + [dict get $miss $name]}]
        set best ""
        set best_cost 1e9
        foreach tap [dict get $taps $clock] {
          lassign $tap net arrival places
          foreach {x y} $places {
            set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
            if {$distance > $reach} continue
            set cost [expr {abs($target - $arrival) + 0.3 * $distance}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $net $x $y]
            }
          }
        }
        if {$best eq ""} {
          error "no branch of $clock within $reach um of $name"
        }
      } else {
        set best [lrange [dict get $kept $name] 1 3]
      }
      lassign $best net x y

      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [$block findNet $net]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] \
          -location [list $x $y] -buffer_name early_$group -net_name early_${group}_clock
      } else {
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == output"]]
        set input [$block findITerm [get_full_name $buffer]/A]
        $input disconnect
        $input connect [$block findNet $net]
        [$block findInst [get_full_name $buffer]] setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      }
    }
    estimate_parasitics -placement

    set realized {}
    foreach pin $pins {
      lassign $pin name clock
      set early [expr {[dict get $latency $clock] - [get_property [get_pins $name] arrival_max_rise]}]
      set error [expr {$early - $offset}]
      if {abs($error) < [lindex [dict get $kept $name] 0]} {
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]
        set input [$block findITerm [get_full_name $buffer]/A]
        lassign [[$input getInst] getLocation] x y
        dict set kept $name [list [expr {abs($error)}] [[$input getNet] getName] \
          [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
      }
      dict set miss $name [expr {max(-100.0, min(100.0, [dict get $miss $name] + $error))}]
      lappend realized [format %.0f $early]
    }
    puts "group $group, pass $pass: offsets $realized ps for [format %.0f $offset] ps"
  }
}

proc worst_slack {pins patterns} {
  set worst 1e9
  foreach pin $pins {
    set ram [get_full_name [get_cells -of_objects [get_pins [lindex $pin 0]]]]
    foreach pattern $patterns {
      foreach data [get_pins -quiet $ram/$pattern] {
        set slack [get_property $data slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
      }
    }
  }
  return $worst
}

# offsets start at the hold that the RAM inputs need, then move to balance setup
# between the paths into the RAM (capture) and out of it (launch).
proc schedule_group {group pins captures launches} {
  set least 60.0
  set most 140.0
  hang_early $group $pins $least
  set setup_in [worst_slack $pins $captures]
  set setup_out [worst_slack $pins $launches]
  set offset $least
  if {$setup_in < 1e8 && $setup_out < 1e8} {
    set offset [expr {min($most, max($least, $least + ($setup_in - $setup_out) / 2.0))}]
  }
  if {$offset != $least} {
    hang_early $group $pins $offset
  }
  puts "group $group: [llength $pins] sinks, offset [format %.0f $offset] ps,\
    setup in [format %.0f $setup_in] ps, out [format %.0f $setup_out] ps at $least ps"
}

foreach {group master clock_pin captures launches} $early_groups {
  schedule_group $group $sinks($group) $captures $launches
}

# budgets against the built tree
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# setup and hold at both corners
repair_design
repair_timing -setup -setup_margin 10
report_checks -path_delay min -group_path_count 20 -format end > $flow_dir/reports/cts_hold_before.rpt
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_latency -scenes ss > $flow_dir/reports/cts_latency.rpt
report_clock_skew -scenes ss > $flow_dir/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 > $flow_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/reports/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# insertion and spread at the registers, late at SS
foreach clock [all_clocks] {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    get_property $pin arrival_max_rise
  }]
  set arrivals [lsort -real $arrivals]
  puts [format "clock %s: %d registers, insertion %.0f to %.0f ps, mean %.0f ps" [get_name $clock] \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [register_latency [get_name $clock]]]
}

write_db $flow_dir/cts.odb
