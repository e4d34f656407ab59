set ::lti_abstract 1
source $::env(LTI_ROOT)/constraints/lti_lane_flow.sdc
