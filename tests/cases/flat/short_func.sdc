# The case's own constraints with core_clk cut to 60 ps, so that every core_clk group misses setup
source [file join [file dirname [info script]] case_func.sdc]
create_clock -name core_clk -period 60 [get_ports core_clk]
