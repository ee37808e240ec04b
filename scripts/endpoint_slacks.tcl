# worst setup path into every endpoint of a placed layout, ideal clocks, placement parasitics
foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_def $::env(SLACK_DEF)
read_sdc $::env(SLACK_SDC)
source $::env(SLACK_RC)
estimate_parasitics -placement

set out [open $::env(SLACK_REPORT) w]
puts $out "cell\tmaster\tslack_ps\tstart\tstart_clock\tend\tend_clock\tfound_by"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [join [list $end "" [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}] \
    $end [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}] endpoint] "\t"]
  incr count
}
close $out
puts "endpoint_slacks: $count endpoints"
