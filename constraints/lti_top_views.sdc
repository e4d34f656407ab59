# Constraints of the top's hand-off views: the flow SDC, with ideal input drivers in place of its
# driving cells, because write_timing_model would count a driving cell into every arc and the chip
# times its own drivers.
source $::env(LTI_ROOT)/constraints/lti_top_flow.sdc
set_drive 0 [all_inputs]
