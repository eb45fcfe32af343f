# ==============================================================================
# timing_views.tcl : timing of the block's hand-off model as sign-off times it
# ==============================================================================

# laypnr times the inputs of one gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which makes their early delay
# shorter. Sign-off's timer takes them one by one. On the layouts of record
# 021 the block model written with the default read the hold of
# s_axi_araddr[4] 23 ps over the top's own timing at SS (10 ps at FF),
# through two AND-OR gates with one net on two of their inputs; timed one by
# one, every port of the model lies within 1.3 ps of it. The model session
# (flow/views/model.tcl) sources this file ahead of its timing.
set_joint_inputs 0
