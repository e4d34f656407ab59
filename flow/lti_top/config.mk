export LTI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export LTI_SCRIPTS = $(LTI_ROOT)/flow/scripts
export LTI_VIEWS = $(LTI_ROOT)/build/views

# DESIGN
export DESIGN_NAME = lti_top
export DESIGN_NICKNAME = lti_top
export PLATFORM = asap7
# The partitions enter as port-only stubs, written by scripts/partition_stub.py.
export LTI_TOP_RTL = lti_top lti_dispatcher lti_xbar_station lti_csr lti_reg_port lti_skid lti_sync lti_reset_sync
export VERILOG_FILES ?= $(LTI_ROOT)/rtl/lti_pkg.sv $(foreach unit,$(LTI_TOP_RTL),$(LTI_ROOT)/rtl/$(unit).sv) \
  $(LTI_ROOT)/build/flow/stubs/lti_lane.sv $(LTI_ROOT)/build/flow/stubs/lti_index.sv
export SDC_FILE = $(LTI_ROOT)/constraints/lti_top_flow.sdc
export LTI_SDC = $(SDC_FILE)

# PARTITIONS
# The lane abstract serves all four lanes, and the index abstract the index.
export SYNTH_BLACKBOXES = lti_lane lti_index
export ADDITIONAL_LEFS = $(wildcard $(LTI_VIEWS)/lti_lane/lti_lane.lef $(LTI_VIEWS)/lti_index/lti_index.lef)
# The partitions' GDS comes from their hand-off folders (make lane-handoff index-handoff), so a top
# streamed without them stops at the merge. Only the SRAM stubs may stay empty.
export ADDITIONAL_GDS = $(wildcard $(LTI_VIEWS)/lti_lane/lti_lane.gds $(LTI_VIEWS)/lti_index/lti_index.gds)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(LTI_VIEWS)/lti_lane/lti_lane_slow.lib $(LTI_VIEWS)/lti_index/lti_index_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(LTI_VIEWS)/lti_lane/lti_lane_fast.lib $(LTI_VIEWS)/lti_index/lti_index_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(wildcard $(LTI_VIEWS)/lti_lane/lti_lane_typical.lib $(LTI_VIEWS)/lti_index/lti_index_typical.lib)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# 545.4 x 340.2 um (1.60:1). North strip 8.1 um, lanes 194.4 um, crossbar band about 59 um,
# index 70.2 um, south strip 6.2 um. The index, 540 um wide with its 1.08 um halo, sets the die's width.
export DIE_AREA = 0 0 545.4 340.2
export CORE_AREA = 1.08 1.08 544.32 339.12
export MACRO_PLACEMENT_TCL = $(LTI_SCRIPTS)/lti_top_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(LTI_SCRIPTS)/lti_top_pins.tcl
export PDN_TCL = $(LTI_SCRIPTS)/lti_top_pdn.tcl
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The pin placer packed the 128 data pins of s_axis at its 0.096 um pitch into 12 um at the east end of
# their 120 um span (sixth pass), and the input skid with its hold buffers reached 93% utilization there,
# which left the closure's route 8 markers and a short. Pins stand at least 0.672 um apart, so that the
# block input spreads over 88 um and the index stream's 259 pins still fit their 200 um.
export PLACE_PINS_ARGS = -min_distance 0.672

# SCAN
# The top's own flops form one chain a clock, on ports 20 (core_clk) and 21 (reg_clk). Every synchronizer
# flop has an asynchronous reset, so none becomes a scan flop and no chain reaches a first stage.
export POST_FLOORPLAN_TCL = $(LTI_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LTI_SCRIPTS)/scan_stitch.tcl
export LTI_SCAN_DOMAINS = core_clk 1 20 reg_clk 1 21

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# The state flops of the input skid and the dispatcher stay under s_axis_tvalid during global placement.
export PRE_GLOBAL_PLACE_TCL = $(LTI_SCRIPTS)/lti_top_handshake_fix.tcl
export POST_GLOBAL_PLACE_TCL = $(LTI_SCRIPTS)/lti_top_handshake_free.tcl
# Repair buffers on long nets can land over a lane, up to 125 um from the nearest channel, which is beyond
# the legalizer's default reach of 500 sites.
export DETAIL_PLACEMENT_ARGS = -max_displacement {3000 600}
export POST_DETAIL_PLACE_TCL = $(LTI_SCRIPTS)/lti_top_place_repair.tcl

# CLOCK TREE
# The tree is built on the top's own registers. The partitions' clock pins leave the net before it, and
# afterwards each is driven through a buffer chain from the port, timed so that the registers inside
# (the pin's arrival plus its view's insertion delay) fall in the middle of the top's own.
export PRE_CTS_TCL = $(LTI_SCRIPTS)/lti_top_pre_cts.tcl
# The top's registers lie in strips along the whole die, 540 um wide, so the tree is built from SLVT
# buffers, repeated every 60 um, with leaf clusters of at most 30 sinks within 40 um. Against the
# platform's settings and LVT this took about 80 ps off the insertion delay of the placed top.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LTI_SCRIPTS)/lti_top_post_cts.tcl
# The fifth pass's routed top registers came 42 to 63 ps earlier than the tree stage's placement estimate,
# so its flat skew against the index was 133.6 ps at SS, and the top's tree was aimed 50 ps later. With far
# clock loads fed from earlier buffers (below), the top's port registers at global route came 6 ps later
# than at placement and its latest register at 663.7 ps at SS, so that lead would pass the 590 ps insertion
# limit once routed: the lead is 0 (global route: port registers 567.0 ps on average, latest register 605.4).
export LTI_TOP_TREE_LEAD = 0
# A group of clock loads farther than 80 um from its driver is fed from an earlier buffer of the tree,
# through buffers at most 60 um apart, counting 32 ps for each (lti_top_post_cts.tcl): the release build's
# north-strip leaves, after 400 um of band and 196 and 150 um wires, were 80 ps late among the port registers
# at SS, routed, where placement parasitics had put them in line.
export LTI_TOP_CLOCK_REACH = 80
export LTI_TOP_CLOCK_STEP = 60
export LTI_TOP_CLOCK_STEP_PS = 32
# Sign-off of the third pass's routed top missed hold at FF by 28.7 ps into the lanes' credit inputs, 36 ps below
# the flow's own +7.3 ps at global route. A 30 ps margin ran the tree stage's hold repair out of buffers on
# the scan paths (8,162, RSZ-0060), so the margin is 15 ps.
export HOLD_SLACK_MARGIN = 15

# REPAIR
# The repair aims 35% under the slew limit and 10% under the capacitance limit. At 20% the routed top had
# 280 pins at SS over the 320 ps limit in its third pass, most by under 90 ps, and 17 (to 356 ps) after the
# fifth pass's closure.
export SLEW_MARGIN = 35
export CAP_MARGIN = 10

# GLOBAL ROUTE
# Thirteen nets from the cells south of the index run straight up over it. The global router puts them on
# M3 and M5 there, where the index's abstract leaves no capacity, and not on M7, so it reports them as
# overflow (GRT-0116) and its incremental routes stop on it. The overflow is allowed, and the stage script
# (flow/scripts/lti_top_global_route.tcl) moves those guide segments to M7 before detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -verbose -allow_congestion

# ROUTING
# Detailed routing stops after twelve passes. In the fourth pass 140 markers stayed from the tenth on where
# the top's M5 wire meets a lane's pin on its south edge, 24 nm from the end of the lane's own M5 supply
# strap beside it (inside the lane's abstract, where the router cannot move either).
export DETAILED_ROUTE_END_ITERATION = 12

# REPORTS
export SKIP_REPORT_METRICS = 1
# The platform gives M8 and M9 no resistance, which stops the drop analysis on the top's power straps.
export PRE_FINAL_REPORT_TCL = $(LTI_SCRIPTS)/lti_top_rc.tcl
