source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/final.def

# cells, macros and the clock nets; supplies, signals and fill would hide them
save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Instances/Physical/Fill\ cell false} \
  $::env(LAYOUT_DIR)/link_sync.png
