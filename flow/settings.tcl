# machine
set thread_count 4

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set lane_buffer_master fakeregfile_128x64
set schedule_master fakeram7_256x32
set macro_lefs [list \
  $platform_dir/lef/$lane_buffer_master.lef \
  $platform_dir/lef/$schedule_master.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/$lane_buffer_master.lib \
  $platform_dir/lib/NLDM/$schedule_master.lib]

# slow corner, LVT and RVT
set vt_flavors {LVT RVT}
set slow_libs {}
foreach flavor $vt_flavors {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]]
  }
}
set rc_script $platform_dir/setRC.tcl

# synthesis
set top_parameters {LANES=16}
# DFFHQx4 has no scan twin, and the fractional drives crowd pin access
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_effort medium

# floorplan
# the outline was frozen with the RTL, from 46% starting utilization and a 1.4 aspect,
# so a later netlist change cannot move it
set site asap7sc7p5t
set die_area {0 0 136.08 190.62}
set core_area {2.16 2.16 133.92 188.46}
set core_utilization 0.46
set outline_aspect 1.4
set tracks_script $platform_dir/openRoad/make_tracks.tcl
# signals route on M2 to M7, M1 carries only the cells' own pins
set signal_layers M2-M7
set clock_layers M5-M7

# scan flops, plain flop to scan twin
# both have QN alone, so every chain inverts at each flop
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# macros
set lane_field_share 0.62
set input_strip 6.0
set macro_halo 2.0
set lane_row_gap_min 10.0
# mirrored lane buffers land their M4 pins under M3 and M5 tracks only at this x phase
set track_period 0.144
set lane_buffer_phase 0.139
set schedule_gap 12.0

# pins
set pin_layer_west_east M4
set pin_layer_north M5
set pin_edge_margin 4.0

# taps and grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set grid_pin_layer M9
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# global placement
set place_density 0.60

# scan chains
set scan_chain_count 16
set sync_module sync_cell
set reset_sync_module reset_sync

# constraints and fill
set sdc_dir constraints
set filler_flavors $vt_flavors

# a speed grade on the same floorplan sets its own constraints and cells last
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
