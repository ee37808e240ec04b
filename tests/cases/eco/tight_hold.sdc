# trial of the repair stage only: a hold uncertainty far above the specification's
# 8 ps leaves the routed layout with hold misses for the stage to mend
set_clock_uncertainty -hold 25 [all_clocks]
