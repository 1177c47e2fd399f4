# ============================================================================
# error_responses_logic.sdc : timing of the ECO's inserted logic
# ============================================================================

# The logic lies between flops of the core clock. A third of its period
# leaves room for the flops, the wires of the routed layout and the
# release's own gates on the same paths.
set_max_delay 300 -from [all_inputs] -to [all_outputs]

# The fill origin is the end of a release path that arrives about 850 ps
# after the clock edge at SS in the routed layout (the region select and the
# origin's own logic), so the bounds taken from it get half the budget.
set_max_delay 150 -from [get_ports {fill_origin_x* fill_origin_y*}] \
    -to [get_ports {fill_x0* fill_x1* fill_y0* fill_y1*}]

# Inputs come from the QN pins of SDFHx1 flops, outputs go to flop pins
# and to the release's gates.
set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y [all_inputs]
set_load 1.5 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 80 [current_design]
