source $::env(LTI_ROOT)/constraints/lti_top_func.sdc

# The flow leaves scan enable free, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
# Test mode stays low. It is constant in every mode, and left free it only adds paths from the
# port through the reset synchronizers' bypass to s_axis_tready and m_axis_tvalid, which no mode has.
