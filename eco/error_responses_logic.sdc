# ============================================================================
# error_responses_logic.sdc : timing of the ECO's inserted logic
# ============================================================================

# The logic lies between flops of the core clock. A third of its period
# leaves room for the flops, the wires of the routed layout and the
# release's own gates on the same paths.
set_max_delay 300 -from [all_inputs] -to [all_outputs]

# Inputs come from the QN pins of SDFHx1 flops, outputs go to flop pins
# and to the release's gates.
set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y [all_inputs]
set_load 1.5 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 80 [current_design]
