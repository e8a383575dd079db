# ============================================================================
# model_timer.tcl : laypnr timer settings for the hand-off timing models
# ============================================================================

# Sourced by flow/views_timing.tcl after the parasitics, before the model
# is written.
#
# laypnr times the inputs of a gate that carry one signal as switching
# together unless set_joint_inputs is 0. Sign-off, and a top that times the
# block flat, take each input alone. With the default, the ais model at ss
# read dmd_ready's hold 0.05 ns tighter than the netlist (run s10): the
# o22ai_1 remap12753, whose B1 and B2 laypnr takes for one signal, gave
# its B2-to-Y early arc 0.113 ns in the path where report_dcalc gives the
# table's 0.194 ns. With 0 the worst path is that of sta and openroad.
set_joint_inputs 0
