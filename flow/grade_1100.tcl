# 1.1 GHz grade of release 1.1, on its outline, macros, grid and pins
set sdc_dir constraints/grade_1100

# slvt is open to the repair after the tree and on global routes; synthesis and
# placement keep lvt and rvt
set vt_flavors {LVT RVT SLVT}
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# the fill needs slvt fillers beside slvt cells, whose implant differs (DPL-0050)
set filler_flavors $vt_flavors

# the window check and read multiplexer miss by 200 ps at medium effort, by the synthesis estimate
set synth_effort high
