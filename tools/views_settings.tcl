# ============================================================================
# views_settings.tcl : layout tool settings for the hand-off views
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1 by default), which shortens early delays: one
# AO332x1 took 23.7 ps against 42.2 ps in OpenSTA. A top timed in OpenSTA
# then read hold at the AHB-Lite ports up to 18.6 ps worse through the
# Liberty view than through the routed netlist. The views are written with
# each input timed on its own, as OpenSTA and sign-off time them.
set_joint_inputs 0
