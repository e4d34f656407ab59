export LTI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export LTI_SCRIPTS = $(LTI_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = lti_index
export DESIGN_NICKNAME = lti_index
export PLATFORM = asap7
export VERILOG_FILES ?= $(LTI_ROOT)/rtl/lti_pkg.sv $(filter-out %/lti_pkg.sv,$(sort $(wildcard $(LTI_ROOT)/rtl/*.sv)))
export SDC_FILE = $(LTI_ROOT)/constraints/lti_index_flow.sdc
export LTI_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export DIE_AREA = 0 0 540.0 70.2
export CORE_AREA = 0.54 0.54 539.46 69.66
export MACRO_PLACEMENT_TCL = $(LTI_SCRIPTS)/lti_index_macros.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(LTI_SCRIPTS)/lti_index_pins.tcl
export PDN_TCL = $(LTI_SCRIPTS)/lti_index_pdn.tcl

# SCAN
# Flops become scan flops after the floorplan, and four chains are stitched by location after the first
# global placement.
export POST_FLOORPLAN_TCL = $(LTI_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LTI_SCRIPTS)/scan_stitch.tcl
export LTI_SCAN_DOMAINS = core_clk 4 0
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# REPAIR
# Slews grow from the global route's estimate to the extracted layout, so repair aims 20% under the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# CLOCK TREE
export PRE_CTS_TCL = $(LTI_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LTI_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# The first routed index lost 50 ps of setup from global routing to extraction.
export SETUP_SLACK_MARGIN = 25

# REPORTS
export SKIP_REPORT_METRICS = 1
