source flow/corners.tcl
read_db $flow_dir/$::env(ROUTED_DB)
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# database, def and netlist
# these are written ahead of extraction, which drops the router's patches.
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir
write_db $flow_dir/final.odb
write_def $layout_dir/final.def
# taps, fill and decap have no timing view, so they are found by their masters
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set physical_only $master 1
  }
}
write_verilog -remove_cells [lsort [dict keys $physical_only]] $layout_dir/link_sync.v

# parasitics
# ASAP7 has one set of extraction rules, so every corner takes the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $layout_dir/link_sync_$corner.spef
}
foreach corner {ss ff} {
  file copy -force $layout_dir/link_sync_$corner.spef $flow_dir/[file rootname $::env(ROUTED_DB)]_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/link_sync_$corner.spef
}

# final timing
file mkdir $flow_dir/reports
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 > $flow_dir/reports/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 > $flow_dir/reports/final_hold_$corner.rpt
  report_clock_latency -scenes $corner > $flow_dir/reports/final_latency_$corner.rpt
  report_clock_skew -scenes $corner > $flow_dir/reports/final_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/final_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
