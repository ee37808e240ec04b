# Sourced by flow/views.tcl ahead of write_timing_model where VIEW_HOOK names it.
# laypnr times the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1, its default), which made the 1.1 GHz grade's setup arc of
# cfg_addr[11] 7.6 ps longer than the path it models. Sign-off and a parent
# design's timer time such inputs one by one, and the views are to model the
# block as sign-off times it.
set_joint_inputs 0
