# PHYSICAL FLOW
# OpenROAD-flow-scripts runs once per level, with its results under build/flow/LEVEL.
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_BUILD := $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/lti_$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/lti_$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
flow_results = $(FLOW_BUILD)/lti_$(1)/results/asap7/lti_$(1)/base

# STAGES PER LEVEL
define flow_level
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-check $(1)-report $(1)-image
$(1)-synth:
	$$(call flow_make,$(1)) synth
$(1)-floorplan:
	$$(call flow_make,$(1)) floorplan
$(1)-place:
	$$(call flow_make,$(1)) place
$(1)-cts:
	$$(call flow_make,$(1)) cts
$(1)-route:
	$$(call flow_make,$(1)) route
$(1)-final:
	$$(call flow_make,$(1)) finish
$(1)-check:
	$$(call flow_make,$(1)) run LTI_STAGE=3_place LTI_MODES="func shift flow" \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
$(1)-report:
	$$(call flow_make,$(1)) run LTI_STAGE=$$(or $$(STAGE),3_place) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_$$(or $$(STAGE),3_place)
$(1)-image:
	QT_QPA_PLATFORM=offscreen LTI_ODB=$$(call flow_results,$(1))/$$(or $$(STAGE),3_place).odb \
	  LTI_PNG=$(CURDIR)/runs/lti_$(1)_$$(or $$(STAGE),3_place).png LTI_WIDTH=$$(or $$(WIDTH),600) \
	  openroad -no_splash -no_settings -gui $(CURDIR)/flow/scripts/layout_image.tcl
endef
$(foreach level,lane index top,$(eval $(call flow_level,$(level))))

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, because with both corners loaded
# the fast view takes the slow clock-to-output. VIEW_STAGE picks the database (3_2_place_iop,
# the first with pins, 3_place, 4_cts or 6_final), and views from before 6_final are estimates.
# The database must already exist, so that a copied or older database is never rebuilt here.
VIEW_STAGE ?= 6_final
VIEW_CORNERS := slow typical fast

view_database = test -f $(call flow_results,$(1))/$(VIEW_STAGE).odb || \
  { echo "$(call flow_results,$(1))/$(VIEW_STAGE).odb is missing: run the flow of lti_$(1) to $(VIEW_STAGE)"; exit 1; }

.PHONY: lane-views index-views
lane-views index-views: %-views:
	@$(call view_database,$*)
	mkdir -p build/views/lti_$*
	for corner in $(VIEW_CORNERS); do \
	  $(call flow_make,$*) run CORNERS=$$corner LTI_STAGE=$(VIEW_STAGE) LTI_VIEWS=$(CURDIR)/build/views/lti_$* \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Netlist, SPEF per corner and the SDC of each mode, beside the views. The top's are written
# the same way, for flat timing.
.PHONY: lane-handoff index-handoff top-handoff
lane-handoff index-handoff top-handoff: %-handoff:
	@$(call view_database,$*)
	mkdir -p build/views/lti_$*
	$(call flow_make,$*) run CORNERS=slow LTI_STAGE=$(VIEW_STAGE) LTI_HANDOFF=$(CURDIR)/build/views/lti_$* \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff.tcl RUN_LOG_NAME_STEM=handoff

# TOP WITH PARTITION ABSTRACTS
# The top reads each partition as its LEF and Liberty, so every stage from the netlist's database on needs them.
TOP_VIEWS := $(foreach level,lane index,$(foreach view,.lef _slow.lib _fast.lib,build/views/lti_$(level)/lti_$(level)$(view)))

.PHONY: top-views-present
top-views-present:
	@for view in $(TOP_VIEWS); do \
	  test -f $$view || { echo "$$view is missing: run make lane-views index-views VIEW_STAGE=..."; exit 1; }; \
	done
	@echo "partition views from $$(cat build/views/lti_lane/lti_lane.stage) (lane) and $$(cat build/views/lti_index/lti_index.stage) (index)"
top-synth top-floorplan top-place top-cts top-route top-final: top-stubs top-views-present

# CONTINUOUS INTEGRATION
# The lane runs through placement and is then held to its constraints, macros and supplies.
.PHONY: top-stubs
top-stubs:
	python3 scripts/partition_stub.py rtl/lti_lane.sv build/flow/stubs/lti_lane.sv
	python3 scripts/partition_stub.py rtl/lti_index.sv build/flow/stubs/lti_index.sv

.PHONY: ci-flow print-lane-placed print-index-synth print-top-synth check-floorplan
ci-flow:
	$(call flow_make,lane) $(call flow_results,lane)/3_place.odb
	$(call flow_make,lane) run LTI_STAGE=3_place LTI_MODES="func shift flow" \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

print-lane-placed:
	@echo $(call flow_results,lane)/3_place.odb

print-index-synth:
	@mkdir -p build/flow
	@$(call flow_make,index) synth > build/flow/index-synth.log 2>&1
	@echo $(call flow_results,index)/1_2_yosys.v

# The top's database needs the partitions' abstracts, so CI stops at its netlist.
print-top-synth: top-stubs
	@mkdir -p build/flow
	@$(call flow_make,top) $(call flow_results,top)/1_2_yosys.v > build/flow/top-synth.log 2>&1
	@echo $(call flow_results,top)/1_2_yosys.v

# CI holds the lane, and FLOORPLAN_LEVELS="lane top" adds the placed top.
# The check must also fail on settings that break the floorplan.
FLOORPLAN_LEVELS ?= lane
check-floorplan:
	for level in $(FLOORPLAN_LEVELS); do \
	  openroad -no_splash -exit -python scripts/check_floorplan.py $$level $(FLOW_BUILD)/lti_$$level/results/asap7/lti_$$level/base/3_place.odb || exit 1; \
	done
	! openroad -no_splash -exit -python scripts/check_floorplan.py lane $(call flow_results,lane)/3_place.odb \
	  tests/cases/floorplan/lane_bad_settings.mk > build/flow/check_floorplan_bad.log 2>&1
	grep -q "FAIL MAX_ROUTING_LAYER is M7" build/flow/check_floorplan_bad.log
	grep -q "FAIL macro keep-out is 1.08 x 1.08 um" build/flow/check_floorplan_bad.log

