# worst setup path through every cell of one threshold voltage, at one corner
foreach lef $::env(SLVT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLVT_LIBS) {
  read_liberty $lib
}
read_def $::env(SLVT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLVT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLVT_SPEF)

set suffix $::env(SLVT_SUFFIX)
set wanted {}
foreach cell [get_cells *] {
  if {![string match *$suffix [get_property $cell ref_name]]} continue
  if {![llength [get_pins -of_objects $cell -filter "direction == output"]]} continue
  dict set wanted [get_full_name $cell] {}
}

proc path_row {path} {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}] \
    [get_full_name [get_property $path endpoint]] [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]
}

# the worst paths into every endpoint name most cells at once, the worst first
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 3 -unique_paths_to_endpoint] {
  set row ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $wanted $cell]} continue
    if {[dict exists $found $cell] && [lindex [dict get $found $cell] 0] <= [get_property $path slack]} continue
    if {$row eq ""} { set row [path_row $path] }
    dict set found $cell [concat [list [get_property $path slack]] $row endpoint]
  }
}

# the rest one by one
set out [open $::env(SLVT_REPORT) w]
puts $out "cell\tmaster\tslack_ps\tstart\tstart_clock\tend\tend_clock\tfound_by"
dict for {cell unused} $wanted {
  set master [get_property [get_cells $cell] ref_name]
  if {[dict exists $found $cell]} {
    puts $out [join [concat [list $cell $master] [lrange [dict get $found $cell] 1 end]] "\t"]
    continue
  }
  set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    puts $out [join [list $cell $master none "" "" "" "" through] "\t"]
  } else {
    puts $out [join [concat [list $cell $master] [path_row $path] through] "\t"]
  }
}
close $out
puts "slvt_paths: [dict size $wanted] cells, [dict size $found] on the worst paths of endpoints"
