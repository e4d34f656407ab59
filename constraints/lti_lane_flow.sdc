source $::env(LTI_ROOT)/constraints/lti_lane_func.sdc

# The flow leaves the scan enable free, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
