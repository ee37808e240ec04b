source flow/settings.tcl

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $thread_count

# standard cells first, macros last
read_liberty $slow_libs
read_liberty $macro_libs
set_dont_use $dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs

# registers as written, for the rtl check and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $top_parameters {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc_dir/func.sdc

# instantiated clock gates stay, also where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $synth_effort -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
