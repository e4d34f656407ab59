source $::env(LTI_ROOT)/constraints/lti_top_func.sdc

# The flow leaves scan enable and test mode free, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
# Test mode is left free for the same reason.
unset_case_analysis [get_ports scan_mode]
