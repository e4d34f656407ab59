file mkdir $::env(OBJECTS_DIR) $::env(REPORTS_DIR)

# READ
# The preamble reads the RTL as the flow does (read_slang with one module per instance) and sets the
# flow's library, dont-use and ABC arguments.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_design_sources
hierarchy -check -top $::env(DESIGN_NAME)
source_env_var_if_exists SYNTH_CANONICALIZE_TCL
opt_clean -purge

# GENERIC SYNTHESIS
# The flow's two synth calls without -flatten, so every instance stays a module of its own.
set synth_arguments [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_arguments
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_arguments
chformal -remove
delete {t:$print}
opt -purge

# MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}
check -assert -mapped

# REPORTS
tee -o $::env(REPORTS_DIR)/unit_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/unit_stat.json stat -json {*}$lib_args
