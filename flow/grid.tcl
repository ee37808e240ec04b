source flow/load.tcl
read_db $flow_dir/pins.odb

# rows cut round the macros, so the halo is kept free of cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, then straps M5 to M9 in alternating directions, pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 to M9 at twice the first pitch: the lane buffers read 2.2% of drop at 10.8 and 21.6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# memories: M5 straps across their M4 supply pins, joined to the core M6
# a grid halo under the row halo keeps core straps over the rails beside them
define_pdn_grid -macro -name memories -voltage_domains CORE \
  -cells [list $lane_buffer_master $schedule_master] \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/grid.odb
