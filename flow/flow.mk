# PHYSICAL FLOW
# OpenROAD-flow-scripts runs once per level, with its results under build/flow/LEVEL.
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_BUILD := $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# scripts/flow.sh redoes a stage when the content of its inputs changed (scripts/flow_stamp.py), not their dates,
# so that a build folder kept from an earlier checkout is reused where it still holds.
flow_make = FLOW_HOME=$(FLOW_HOME) LTI_DONT_USE="$(FLOW_DONT_USE)" bash scripts/flow.sh $(1) NUM_CORES=$(FLOW_THREADS)
# Printing the flow's variables leaves the results alone, so it bypasses the stage check.
flow_print = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lti_$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/lti_$(1)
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

# CLOSURE STAGE
# A routed level gets a repair on extracted parasitics and is routed again incrementally in a flow variant of
# its own, close, whose 6_final is the level's final database. Its own extraction then decides threshold swaps,
# which need no new wires. The lane's macro straps also become supply pins, and its row rails that end short
# of a strap beside the macros are carried on to it (lane_close_steps). Last, the partitions' supply straps are
# cut back from the die's edge and their pins written in pieces (close_strap_ends).
# The variant is redone when the base's final stamp or a closure script changes. Its detailed route
# runs under flock on FLOW_ROUTE_LOCK when that is set, so that one route runs on a shared machine.
# A route that stops on a pin without access point (DRT-1231) is run again with that pin's net unrouted.
FLOW_ROUTE_LOCK ?=
ROUTE_THREADS ?= $(FLOW_THREADS)
close_results = $(FLOW_BUILD)/lti_$(1)/results/asap7/lti_$(1)/close
close_make = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lti_$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/lti_$(1) FLOW_VARIANT=close DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(2)
# The top's guide script counts only in the top's key, so that a change to it leaves the partitions' closures.
close_key = { cat $(call flow_results,$(1))/.lti_stamps.json flow/scripts/close_*.tcl $(if $(filter top,$(1)),flow/scripts/lti_top_guides.tcl); \
  echo "$($(1)_close_options) $($(1)_close_steps)"; } | sha256sum

# The lane's first repair came out 17 ps optimistic on rerouted nets, and the index lost 50 ps from global
# routing to extraction, so the index repairs to 30 ps. A net of the index with more than 24 loads and a pin
# over its slew limit is split along x (the first closure had one, a 95-load BUFx10). An endpoint under 5 ps
# of hold at the flow's fast corner gets delay cells, because the flow read the posting macros' write data
# pins 2.3 ps better than sign-off, whose macro view is typical only (two missed by 1.1 ps).
# Both partitions' supply straps end at the core's edge and are written as pins of 5.4 um pieces, the
# top's crossing strap pitch (close_strap_ends.tcl). Both put delay cells at endpoints under 5 ps of hold,
# since hold inside a partition reads 4 to 6 ps worse in flat timing than alone. The resizer's own hold
# repair is not used, because it inserts buffers that the final database cannot take (the rebuilt lane
# stopped on one, FLW-0242).
# The index's tree builder left two leaf-level tree buffers 57 and 65 um east of the centroid of their 11
# and 9 leaf buffers (clkbuf_6_22__f and clkbuf_6_21__f, the farthest of its tree; the next are single-load
# trunk nets and a 43 um one). On the second clean build's extraction their leaves' inputs read up to 185 ps
# of slew at FF, and the latest port register (ins_data_q[10], behind clkbuf_leaf_35) put the index's port
# skew at 48.4 ps against 47.15. Each clock net of two or more loads whose driver stands more than 50 um
# (along x plus y) from its loads' centroid is split like a signal net (LTI_CLOSE_SPLIT_REACH): one buffer at
# its leaves' centroid drives them. On that build these are exactly the two nets (64.9 and 57.0 um; the
# next net of several loads stands at 43.5 um, the single-load trunk nets are left), and the rule holds
# when a rebuilt tree names its nets otherwise. Judged at global route on that build's placement in a scratch
# OpenSTA session (FF, func constraints), the port registers went from -21.0/+58.2 ps about their mean to
# -20.1/+27.0 (the latest register from 267.2 to 234.0 ps); splitting the three next nets as well gave +35.0,
# so they stay.
# The lane's closed database of the present RTL failed sign-off's electrical check: 28 to 34 pins over the
# 0.32 ns slew limit (0.341 ns worst, at FF), all loads of five placement buffers of 46 to 84 loads each
# (BUFx5 and BUFx10). The flow's extraction of the base route read only one of them over the limit, so the
# lane names the five nets (LTI_CLOSE_SPLIT; a rebuilt base with other names stops on FLW-0253) and, like the
# index, also splits every net of more than 24 loads with a pin over its slew limit.
lane_close_options = LTI_CLOSE_MARGIN=10 LTI_CLOSE_STRAPS=1 LTI_STRAP_LAYER=M5 LTI_STRAP_MARGIN=0.1 LTI_PIN_SEGMENT=5.4 \
  LTI_CLOSE_SPLIT="net12466 net12604 net12605 net16157 net17026" LTI_CLOSE_SPLIT_SLEW=1 LTI_CLOSE_FANOUT=24 \
  LTI_CLOSE_BUFFER=BUFx6f_ASAP7_75t_L \
  LTI_CLOSE_DELAY=BUFx2_ASAP7_75t_R LTI_CLOSE_DELAY_PS=10 LTI_CLOSE_HOLD_MARGIN=5
lane_close_steps = close_rails close_strap_ends
index_close_steps = close_strap_ends
index_close_options = LTI_STRAP_LAYER=M6 LTI_STRAP_MARGIN=0.1 LTI_PIN_SEGMENT=5.4 LTI_CLOSE_MARGIN=30 LTI_CLOSE_STRAPS=0 \
  LTI_CLOSE_SPLIT_SLEW=1 LTI_CLOSE_FANOUT=24 LTI_CLOSE_BUFFER=BUFx6f_ASAP7_75t_L \
  LTI_CLOSE_SPLIT_REACH=50 \
  LTI_CLOSE_DELAY=BUFx2_ASAP7_75t_R LTI_CLOSE_DELAY_PS=10 LTI_CLOSE_HOLD_MARGIN=5

# The top's closure splits each net of more than 24 loads with a pin over the slew limit (the fourth pass had
# six, of 74 to 118 loads, behind most of its 176 slew pins), sizes for setup and hold on its routed
# parasitics, then puts delay cells ahead of each endpoint still under 10 ps of hold at the fast corner (one
# BUFx2 for every 10 ps). Its incremental global route keeps the overflow over the index and moves the
# guides of nets across it to M7. Nets that the base's detailed route left in a marker are routed again.
# A register more than 70 um from its clock leaf gets clock buffers on the way, two or more clock pins more
# than 35 um from their leaf share a clock buffer at their centroid, and a buffer or inverter within 10% of
# the slew limit on a small net is sized up.
# Before the repair, the registers of core_clk on port paths are brought nearer the mean clock arrival of its
# registers at SS, TT and FF at once (close_port_arrivals.tcl at each corner alone, then close_repair.tcl),
# judged by their distances from it beyond 20 ps: one clock cell above late port registers, within 60 um of
# the root's driver, is fed again from the root through up to 24 of the tree stage's SLVT leaf delay buffers
# and one of its repeaters, and a leaf that clocks early ones takes up to 4 of the delay buffers. Sign-off
# allows 47.15 ps (5% of the period).
top_close_steps =
top_close_port_corners = slow typical fast
top_close_options = LTI_CLOSE_MARGIN=10 LTI_CLOSE_STRAPS=0 LTI_CLOSE_GRT_ARGS=-allow_congestion LTI_CLOSE_GUIDES=1 \
  LTI_CLOSE_DELAY=BUFx2_ASAP7_75t_R LTI_CLOSE_DELAY_PS=10 LTI_CLOSE_HOLD_MARGIN=10 \
  LTI_CLOSE_SPLIT_SLEW=1 LTI_CLOSE_FANOUT=24 LTI_CLOSE_BUFFER=BUFx6f_ASAP7_75t_L LTI_CLOSE_MARKER_NETS=1 \
  LTI_CLOSE_CLOCK_REACH=70 LTI_CLOSE_CLOCK_CLUSTER=35 LTI_CLOSE_CLOCK_BUFFER=BUFx12f_ASAP7_75t_SL LTI_CLOSE_SLEW_SIZE=1 \
  LTI_CLOSE_PORT_CLOCK=core_clk LTI_CLOSE_PORT_SKEW=20 LTI_CLOSE_PORT_MOST=4 LTI_CLOSE_PORT_FEED_MOST=24 LTI_CLOSE_PORT_FEED_REACH=60 \
  LTI_CLOSE_PORT_FEED_BUFFER=BUFx12f_ASAP7_75t_SL LTI_CLOSE_PORT_DELAY=BUFx4_ASAP7_75t_SL \
  LTI_CLOSE_PORT_CORNERS="$(top_close_port_corners)"

define close_level
.PHONY: $(1)-close
$(1)-close:
	@test -f $$(call flow_results,$(1))/6_final.odb || { echo "$$(call flow_results,$(1))/6_final.odb is missing: run make $(1)-final"; exit 1; }
	@grep -q '"final"' $$(call flow_results,$(1))/.lti_stamps.json || { echo "lti_$(1) final has no stamp: run make $(1)-final"; exit 1; }
	@if [ -f $$(call close_results,$(1))/6_final.gds ] && [ "$$$$($$(call close_key,$(1)))" = "$$$$(cat $$(call close_results,$(1))/.lti_close_key)" ]; then \
	  echo "$(1)-close: $$(call close_results,$(1)) unchanged"; exit 0; fi; \
	set -e; \
	for folder in results logs reports objects; do rm -rf $$(FLOW_BUILD)/lti_$(1)/$$$$folder/asap7/lti_$(1)/close; done; \
	mkdir -p $$(call close_results,$(1)) $$(FLOW_BUILD)/lti_$(1)/logs/asap7/lti_$(1)/close $$(FLOW_BUILD)/lti_$(1)/reports/asap7/lti_$(1)/close; \
	$$(foreach corner,$$($(1)_close_port_corners),$$(call close_make,$(1),$$(FLOW_THREADS)) run CORNERS=$$(corner) \
	  LTI_BASE=$$(call flow_results,$(1)) RUN_SCRIPT=$$(CURDIR)/flow/scripts/close_port_arrivals.tcl RUN_LOG_NAME_STEM=close_arrivals_$$(corner); ) \
	$$(call close_make,$(1),$$(FLOW_THREADS)) run LTI_BASE=$$(call flow_results,$(1)) $$($(1)_close_options) \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/close_repair.tcl RUN_LOG_NAME_STEM=close_repair; \
	test -f $$(call close_results,$(1))/close_edits.txt; \
	$$(call close_make,$(1),$$(FLOW_THREADS)) run LTI_BASE=$$(call flow_results,$(1)) $$($(1)_close_options) \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/close_eco.tcl RUN_LOG_NAME_STEM=close_eco; \
	test -f $$(call close_results,$(1))/5_1_grt.odb; \
	cp $$(call flow_results,$(1))/6_final.sdc $$(call close_results,$(1))/5_1_grt.sdc; \
	for attempt in 1 2 3; do \
	  $$(if $$(FLOW_ROUTE_LOCK),flock $$(FLOW_ROUTE_LOCK)) $$(call close_make,$(1),$$(ROUTE_THREADS)) do-5_2_route && break; \
	  test $$$$attempt -lt 3; \
	  $$(call close_make,$(1),$$(FLOW_THREADS)) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/close_unroute.tcl RUN_LOG_NAME_STEM=close_unroute_$$$$attempt; \
	done; \
	$$(call close_make,$(1),$$(FLOW_THREADS)) do-5_3_fillcell do-5_route do-5_route.sdc; \
	$$(call close_make,$(1),$$(FLOW_THREADS)) do-finish; \
	$$(call close_make,$(1),$$(FLOW_THREADS)) run LTI_BASE=$$(call flow_results,$(1)) \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/close_trim.tcl RUN_LOG_NAME_STEM=close_trim; \
	$$(call close_make,$(1),$$(FLOW_THREADS)) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/close_swap.tcl RUN_LOG_NAME_STEM=close_swap; \
	$$(foreach step,$$($(1)_close_steps),$$(call close_make,$(1),$$(FLOW_THREADS)) run $$($(1)_close_options) RUN_SCRIPT=$$(CURDIR)/flow/scripts/$$(step).tcl RUN_LOG_NAME_STEM=$$(step); ) \
	$$(call close_make,$(1),$$(FLOW_THREADS)) do-6_report; \
	$$(call close_make,$(1),$$(FLOW_THREADS)) do-gds; \
	$$(call close_key,$(1)) > $$(call close_results,$(1))/.lti_close_key
endef
$(foreach level,lane index top,$(eval $(call close_level,$(level))))
# THRESHOLD ECO ON THE CLOSED DATABASE
# After the closure, threshold swaps fix what the closure left, with no wire moved (flow/scripts/eco_vt.tcl),
# judged on the closed layout's own parasitics at all three corners: the driver of a clock net with a pin over
# 59 ps of slew (sign-off's limit is 60) goes to a faster threshold, and each endpoint under 1 ps of hold has its launching register
# swapped to a slower one if setup from that register keeps 10 ps. The index's closure of the present RTL
# ended with sign-off reading -0.8 ps of hold at FF on one scan input (g_bank[7].u_bank.read_word[57] to a
# queue entry's SI) and 60.5 ps of clock slew at TT on three loads of clknet_leaf_94 against 60. With a swap
# the flow's report and GDS stages write the final database again. The key is kept in the closure's folder,
# which a new closure empties.
eco_options = CORNERS="slow typical fast" LTI_ECO_CLOCK_SLEW=59 LTI_ECO_HOLD_MARGIN=1 LTI_ECO_SETUP_MARGIN=10
eco_key = { cat $(call close_results,$(1))/.lti_close_key flow/scripts/eco_vt.tcl; echo "$(eco_options)"; } | sha256sum

define eco_level
.PHONY: $(1)-eco
$(1)-eco:
	@test -f $$(call close_results,$(1))/.lti_close_key || { echo "lti_$(1) has no closure: run make $(1)-close"; exit 1; }
	@if [ -f $$(call close_results,$(1))/.lti_eco_key ] && [ "$$$$($$(call eco_key,$(1)))" = "$$$$(cat $$(call close_results,$(1))/.lti_eco_key)" ]; then \
	  echo "$(1)-eco: $$(call close_results,$(1)) unchanged"; exit 0; fi; \
	set -e; \
	$$(call close_make,$(1),$$(FLOW_THREADS)) run $$(eco_options) RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt; \
	if [ -s $$(call close_results,$(1))/eco_swaps.txt ]; then \
	  $$(call close_make,$(1),$$(FLOW_THREADS)) do-6_report; \
	  $$(call close_make,$(1),$$(FLOW_THREADS)) do-gds; \
	fi; \
	$$(call eco_key,$(1)) > $$(call close_results,$(1))/.lti_eco_key
endef
$(foreach level,lane index top,$(eval $(call eco_level,$(level))))

# DRIVE ECO ON THE CLOSED DATABASE
# The closure splits nets by the slews of the base route's extraction, and its incremental route can leave a
# net over the limit that the base route had under it. So after the threshold ECO the closed layout's own
# extraction is read at all three corners, and each signal net with a load over 320 ps (sign-off's limit is
# 0.32 ns) is mended (flow/scripts/eco_drive.tcl): one of more than 24 loads is split as the closure splits
# one, and a smaller one driven by a buffer gets the first cell of LTI_ECO_DRIVE_CELLS that brings its worst
# load under 305 ps. Sizing alone does not serve a long net whose wire sets the slew, hence the split. Only
# the added and resized cells move, their nets are routed again by the closure's route steps, with the same
# retry on DRT-1231, and the final database, report and GDS are written again. With no such net nothing
# changes. The key is kept in the closure's folder.
drive_options = CORNERS="slow typical fast" LTI_ECO_SLEW=320 LTI_ECO_SLEW_TARGET=305 LTI_ECO_FANOUT=24 \
  LTI_ECO_SPLIT_BUFFER=BUFx6f_ASAP7_75t_L LTI_ECO_DRIVE_CELLS="BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L"
drive_key = { cat $(call close_results,$(1))/.lti_eco_key flow/scripts/eco_drive.tcl flow/scripts/close_unroute.tcl; \
  echo "$(drive_options) $($(1)_close_options)"; } | sha256sum

define drive_level
.PHONY: $(1)-drive
$(1)-drive:
	@test -f $$(call close_results,$(1))/.lti_eco_key || { echo "lti_$(1) has no threshold ECO: run make $(1)-eco"; exit 1; }
	@if [ -f $$(call close_results,$(1))/.lti_drive_key ] && [ "$$$$($$(call drive_key,$(1)))" = "$$$$(cat $$(call close_results,$(1))/.lti_drive_key)" ]; then \
	  echo "$(1)-drive: $$(call close_results,$(1)) unchanged"; exit 0; fi; \
	set -e; \
	$$(call close_make,$(1),$$(FLOW_THREADS)) run $$(drive_options) $$($(1)_close_options) \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_drive.tcl RUN_LOG_NAME_STEM=eco_drive; \
	if [ -s $$(call close_results,$(1))/eco_drive.txt ]; then \
	  test -f $$(call close_results,$(1))/5_1_grt.odb; \
	  cp $$(call close_results,$(1))/6_final.sdc $$(call close_results,$(1))/5_1_grt.sdc; \
	  for attempt in 1 2 3; do \
	    $$(if $$(FLOW_ROUTE_LOCK),flock $$(FLOW_ROUTE_LOCK)) $$(call close_make,$(1),$$(ROUTE_THREADS)) do-5_2_route && break; \
	    test $$$$attempt -lt 3; \
	    $$(call close_make,$(1),$$(FLOW_THREADS)) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/close_unroute.tcl RUN_LOG_NAME_STEM=drive_unroute_$$$$attempt; \
	  done; \
	  $$(call close_make,$(1),$$(FLOW_THREADS)) do-5_3_fillcell do-5_route do-5_route.sdc; \
	  $$(call close_make,$(1),$$(FLOW_THREADS)) do-finish; \
	  $$(call close_make,$(1),$$(FLOW_THREADS)) do-gds; \
	fi; \
	$$(call drive_key,$(1)) > $$(call close_results,$(1))/.lti_drive_key
endef
$(foreach level,lane index top,$(eval $(call drive_level,$(level))))
LANE_CLOSE := $(call close_results,lane)
INDEX_CLOSE := $(call close_results,index)
TOP_CLOSE := $(call close_results,top)

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, because with both corners loaded
# the fast view takes the slow clock-to-output. VIEW_STAGE picks the database (3_2_place_iop,
# the first with pins, 3_place, 4_cts or 6_final), and views from before 6_final are estimates.
# The database must already exist, so that a copied or older database is never rebuilt here.
VIEW_STAGE ?= 6_final
VIEW_CORNERS := slow typical fast

# The final database of each level is that of its closure variant.
view_variant = $(if $(filter lane/6_final index/6_final top/6_final,$(1)/$(VIEW_STAGE)),close,base)
view_results = $(FLOW_BUILD)/lti_$(1)/results/asap7/lti_$(1)/$(call view_variant,$(1))
view_database = test -f $(call view_results,$(1))/$(VIEW_STAGE).odb || \
  { echo "$(call view_results,$(1))/$(VIEW_STAGE).odb is missing: run the flow of lti_$(1) to $(VIEW_STAGE)"; exit 1; }

# The top's views are the block's hand-off LEF and Liberty; its flow reads the partitions' views from
# LTI_VIEWS, so each level's views are written to LTI_VIEWS_OUT.
.PHONY: lane-views index-views top-views
lane-views index-views top-views: %-views:
	@$(call view_database,$*)
	mkdir -p build/views/lti_$*
	for corner in $(VIEW_CORNERS); do \
	  $(call flow_make,$*) run FLOW_VARIANT=$(call view_variant,$*) CORNERS=$$corner LTI_STAGE=$(VIEW_STAGE) LTI_VIEWS_OUT=$(CURDIR)/build/views/lti_$* \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Netlist, SPEF per corner and the SDC of each mode, beside the views. The top's are written
# the same way, for flat timing.
.PHONY: lane-handoff index-handoff top-handoff
lane-handoff index-handoff top-handoff: %-handoff:
	@$(call view_database,$*)
	mkdir -p build/views/lti_$*
	$(call flow_make,$*) run FLOW_VARIANT=$(call view_variant,$*) CORNERS=slow LTI_STAGE=$(VIEW_STAGE) LTI_HANDOFF=$(CURDIR)/build/views/lti_$* \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff.tcl RUN_LOG_NAME_STEM=handoff

# HAND-OFF PACKAGE
# GDS, LEF, Liberty and SPEF per corner, the netlist and the SDC per mode of every level, copied from its
# views folder into build/handoff with a MANIFEST of sha256 sums and the commit. It fails unless every
# view was written from a final database with extracted parasitics.
HANDOFF_VIEWS ?= build/views
HANDOFF_OUT ?= build/handoff
.PHONY: handoff
handoff:
	$(PYTHON) scripts/handoff.py $(HANDOFF_VIEWS) $(HANDOFF_OUT)

# The package script on a folder of placeholder views: it must pass on a whole set, and fail on a missing
# Liberty view and on views written from a placed database.
HANDOFF_CASE := build/handoff_case
handoff_case_views = rm -rf $(HANDOFF_CASE) && $(PYTHON) scripts/handoff.py $(HANDOFF_CASE)/views --placeholders
.PHONY: handoff-check
handoff-check:
	$(handoff_case_views)
	$(PYTHON) scripts/handoff.py $(HANDOFF_CASE)/views $(HANDOFF_CASE)/good
	grep -q "lti_index/lti_index_fast.lib" $(HANDOFF_CASE)/good/MANIFEST
	rm $(HANDOFF_CASE)/views/lti_index/lti_index_fast.lib
	! $(PYTHON) scripts/handoff.py $(HANDOFF_CASE)/views $(HANDOFF_CASE)/missing > $(HANDOFF_CASE)/missing.log
	grep -q "^HANDOFF FAIL lti_index: lti_index_fast.lib is missing" $(HANDOFF_CASE)/missing.log
	$(handoff_case_views)
	echo 3_place > $(HANDOFF_CASE)/views/lti_lane/lti_lane.stage
	! $(PYTHON) scripts/handoff.py $(HANDOFF_CASE)/views $(HANDOFF_CASE)/placed > $(HANDOFF_CASE)/placed.log
	grep -q "^HANDOFF FAIL lti_lane: lti_lane.stage reads '3_place'" $(HANDOFF_CASE)/placed.log
	@echo "handoff_check: the package passed the whole set and failed the missing view and the placed views"

# The sign-off stamp on a stand-in run (tests/cases/signoff_stamp/fake_run.py) with a configuration that
# includes a limits file: the first call runs and gives the run's status, an unchanged second call does
# not run and gives the same status, and a changed input or a changed included file makes it run again.
STAMP_CASE := build/signoff_stamp_case
stamp_case_run = $(PYTHON) scripts/signoff_stamp.py run $(STAMP_CASE)/out -- \
  $(PYTHON) tests/cases/signoff_stamp/fake_run.py $(STAMP_CASE)/out 1 $(STAMP_CASE)/input.txt $(STAMP_CASE)/lti_case.toml
.PHONY: signoff-stamp-check
signoff-stamp-check:
	rm -rf $(STAMP_CASE) && mkdir -p $(STAMP_CASE) && echo one > $(STAMP_CASE)/input.txt
	echo 'include = "$(STAMP_CASE)/limits.toml"' > $(STAMP_CASE)/lti_case.toml
	echo 'cells = 1' > $(STAMP_CASE)/limits.toml
	$(stamp_case_run) > $(STAMP_CASE)/first.log; test $$? = 1
	grep -q "runs: no stamp" $(STAMP_CASE)/first.log
	$(stamp_case_run) > $(STAMP_CASE)/second.log; test $$? = 1
	grep -q "unchanged since its run (status 1): not run again" $(STAMP_CASE)/second.log
	test "$$(wc -l < $(STAMP_CASE)/out.calls)" = 1
	echo two > $(STAMP_CASE)/input.txt
	$(stamp_case_run) > $(STAMP_CASE)/third.log; test $$? = 1
	grep -q "runs: 1 inputs changed, first $(STAMP_CASE)/input.txt" $(STAMP_CASE)/third.log
	test "$$(wc -l < $(STAMP_CASE)/out.calls)" = 2
	echo 'cells = 2' > $(STAMP_CASE)/limits.toml
	$(stamp_case_run) > $(STAMP_CASE)/fourth.log; test $$? = 1
	grep -q "runs: sign-off settings changed" $(STAMP_CASE)/fourth.log
	test "$$(wc -l < $(STAMP_CASE)/out.calls)" = 3
	@echo "signoff_stamp_check: an unchanged run was skipped with its status, and a changed input and a changed included file ran it again"

# Nets of the top with pins on both sides of the index (TOP_STAGE names the database), with the registers
# and ports that each joins.
TOP_STAGE ?= 6_final
.PHONY: top-crossings
top-crossings:
	set -o pipefail; LTI_ODB=$(if $(filter 6_final,$(TOP_STAGE)),$(TOP_CLOSE),$(call flow_results,top))/$(TOP_STAGE).odb \
	  openroad -no_splash -exit flow/scripts/index_crossings.tcl | grep -A2 "^CROSSING"

# A small picture of the assembled top from the closed databases: lanes, index, the macros inside them and
# the top's own cells, each in a colour of its own.
PICTURE_WIDTH ?= 900
.PHONY: top-picture
top-picture:
	openroad -no_splash -exit -python scripts/top_picture.py $(TOP_CLOSE)/6_final.odb $(LANE_CLOSE)/6_final.odb \
	  $(INDEX_CLOSE)/6_final.odb runs/lti_top_assembled.png $(PICTURE_WIDTH)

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

# The platform's global route stage stops on the overflow over the index in its incremental routes, so the
# top's global route is a stage script of its own. Run it after top-cts; top-route then starts at detailed
# routing, since 5_1_grt.odb is newer than the tree. Its results carry a stamp of their own (flow_stamp.py
# record-grt), so that the route stage's check keeps them and a later run skips the script.
.PHONY: top-grt
top-grt: top-stubs top-views-present
	@test -f $(call flow_results,top)/4_cts.odb || { echo "run make top-cts first"; exit 1; }
	@if LTI_DONT_USE="$(FLOW_DONT_USE)" python3 scripts/flow_stamp.py grt-current top; then \
	  echo "top-grt: $(call flow_results,top)/5_1_grt.odb unchanged"; else \
	  $(call flow_make,top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lti_top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && \
	  LTI_DONT_USE="$(FLOW_DONT_USE)" python3 scripts/flow_stamp.py record-grt top; fi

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
# The check must also fail on settings that break the floorplan, and on an SLVT limit set too low.
FLOORPLAN_LEVELS ?= lane
FLOORPLAN_STAGE ?= 3_place
check-floorplan:
	for level in $(FLOORPLAN_LEVELS); do \
	  variant=base; [ $(FLOORPLAN_STAGE) = 6_final ] && variant=close; \
	  openroad -no_splash -exit -python scripts/check_floorplan.py $$level $(FLOW_BUILD)/lti_$$level/results/asap7/lti_$$level/$$variant/$(FLOORPLAN_STAGE).odb || exit 1; \
	done
	! LTI_SLVT_LIMIT=0.05 openroad -no_splash -exit -python scripts/check_floorplan.py lane $(call flow_results,lane)/3_place.odb \
	  tests/cases/floorplan/lane_bad_settings.mk > build/flow/check_floorplan_bad.log 2>&1
	grep -q "FAIL MAX_ROUTING_LAYER is M7" build/flow/check_floorplan_bad.log
	grep -q "FAIL macro keep-out is 1.08 x 1.08 um" build/flow/check_floorplan_bad.log
	grep -q "FAIL SLVT share" build/flow/check_floorplan_bad.log

# FULL SIGN-OFF
# Every level is rebuilt from its sources to GDS, the partitions' views and hand-off (with their GDS, which
# the top's merge reads) are written from their final databases, and the top is built on them, with its
# global route by its own stage script, and its hand-off with its own LEF and Liberty. The hand-off package
# is gathered, and then the sign-off runs at every level, beside the project's own scripts. It takes hours
# and runs outside CI. A failed build step stops it. Every sign-off run and script runs even after another
# has failed, and the target then fails at the end. The partitions' sign-off runs go beside the top's build.
# The lane and the index are built side by side, but a partition's detailed route takes 31 to 36 GB, so
# their route stages and closure routes take turns on one lock. Each step's start and end go to
# build/flow/wall_times.txt, so that a stopped build resumes from its stamps with its times on record.
# Since the lock lets one detailed route run at a time, a route stage takes 12 of the 15 cores (the fourth
# clean build's at 8 took 2 h 40 min at the lane and 2 h 29 min at the index, with 7 cores idle), and leaves
# the rest to the other partition's steps. A route repeats exactly only at the same thread count, so it is
# pinned here.
SIGNOFF_ROUTE_LOCK ?= $(FLOW_BUILD)/route.lock
SIGNOFF_ROUTE_THREADS ?= 12
WALL_TIMES := $(FLOW_BUILD)/wall_times.txt
timed = mkdir -p $(FLOW_BUILD); echo "$$(date -u +%FT%TZ) start $(1)" >> $(WALL_TIMES); \
  $(2); step_status=$$?; echo "$$(date -u +%FT%TZ) end $(1) status $$step_status" >> $(WALL_TIMES); test $$step_status = 0

.PHONY: lane-partition index-partition
lane-partition index-partition: %-partition:
	@$(call timed,$*-cts,$(MAKE) $*-cts)
	@$(call timed,$*-route,flock $(SIGNOFF_ROUTE_LOCK) $(MAKE) $*-route FLOW_THREADS=$(SIGNOFF_ROUTE_THREADS))
	@$(call timed,$*-final,$(MAKE) $*-final)
	@$(call timed,$*-close,$(MAKE) $*-close FLOW_ROUTE_LOCK=$(SIGNOFF_ROUTE_LOCK) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS))
	@$(call timed,$*-eco,$(MAKE) $*-eco)
	@$(call timed,$*-drive,$(MAKE) $*-drive FLOW_ROUTE_LOCK=$(SIGNOFF_ROUTE_LOCK) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS))
	@$(call timed,$*-views,$(MAKE) $*-views $*-handoff VIEW_STAGE=6_final)

.PHONY: signoff top-build partition-runs
signoff:
	$(MAKE) -j 2 lane-partition index-partition
	status=0; \
	$(MAKE) partition-runs & runs=$$!; \
	$(MAKE) top-build || { wait $$runs; exit 1; }; \
	wait $$runs || status=1; \
	$(MAKE) -k -j 2 top-runs signoff-own FLAT_JOBS=1 || status=1; \
	$(MAKE) build-record || status=1; \
	exit $$status

top-build:
	@$(call timed,top-cts,$(MAKE) top-cts)
	@$(call timed,top-grt,$(MAKE) top-grt)
	@$(call timed,top-final,$(MAKE) top-final)
	@$(call timed,top-close,$(MAKE) top-close)
	@$(call timed,top-eco,$(MAKE) top-eco)
	@$(call timed,top-drive,$(MAKE) top-drive)
	@$(call timed,top-views,$(MAKE) top-handoff top-views VIEW_STAGE=6_final)
	@$(call timed,handoff,$(MAKE) handoff)

# The partitions' runs read only their own layouts, so they go beside the top's build, one at a time:
# a partition run peaks near 15 GB, and the top's detailed route and closure near 16 and 20 GB.
partition-runs:
	status=0; \
	for run in signoff-lane signoff-index release-lane release-index; do $(MAKE) $$run || status=1; done; \
	exit $$status

# Each level has a run that records its figures in runs/signoff.csv, which is then committed, and a release
# run (--release: every check, and an open item fails), which compares its figures with that record. The
# top's levels check reads the partitions' runs, so those come first, beside the top's build. The top's record run
# leaves out drc, which gives no recorded figure and takes most of the top's two hours; its release run,
# which follows it, runs drc with the rest. Memory sets the order: two partition runs side by side peak
# near 30 GB and a top run near 15 GB, and on the clean build a top release run beside the partitions'
# was killed for memory twice. So the top's runs go beside the own scripts alone, one flat session at a time.
SIGNOFF_TOP_RECORD := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,\
  placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,\
  exceptions,rebuilt,levels,goals,faults
# A run whose stamp shows the same command, tool, sign-off settings and inputs as its last run is not run
# again, and gives that run's status (scripts/signoff_stamp.py), so that a stopped build resumes without
# repeating finished runs. Its verdict is in its report.json as before.
signoff_stamp = $(PYTHON) scripts/signoff_stamp.py run
# Checks at once in a run. The partitions' runs go beside the top's build, so 4. The top's runs go beside
# the own scripts alone (one flat session). At 4, the release build's top release run took 2 h 3 min, and
# its drc (385 windows, one klayout thread each) 7,391 s of it, so the top's runs take 12 of the 15 cores.
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 12
.PHONY: signoff-lane signoff-index signoff-top top-runs release-lane release-index release-top signoff-own
signoff-lane signoff-index: signoff-%:
	@$(call timed,signoff-$*,$(signoff_stamp) build/signoff/lti_$*.full -- \
	  signoff run signoff/lti_$*.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/lti_$*.full)

signoff-top:
	@$(call timed,signoff-top,$(signoff_stamp) build/signoff/lti_top.record -- \
	  signoff run signoff/lti_top.toml -j $(SIGNOFF_TOP_JOBS) --record --only $(subst $(eval) ,,$(SIGNOFF_TOP_RECORD)) \
	  --out build/signoff/lti_top.record)

release-lane release-index release-top: release-%:
	@$(call timed,release-$*,$(signoff_stamp) build/signoff/lti_$*.release -- \
	  signoff run signoff/lti_$*.toml -j $(if $(filter top,$*),$(SIGNOFF_TOP_JOBS),$(SIGNOFF_JOBS)) --release \
	  --out build/signoff/lti_$*.release)

top-runs:
	status=0; $(MAKE) signoff-top || status=1; $(MAKE) release-top || status=1; exit $$status

# Flat timing and flat clocks run this many sessions at once, each near 7.5 GB.
FLAT_JOBS ?= 3
signoff-own:
	status=0; \
	$(MAKE) check-floorplan FLOORPLAN_LEVELS="lane index top" FLOORPLAN_STAGE=6_final || status=1; \
	$(MAKE) scan-shift LEVEL=lane NETLIST=$(LANE_CLOSE)/6_final.odb || status=1; \
	$(MAKE) scan-shift LEVEL=index NETLIST=$(INDEX_CLOSE)/6_final.odb || status=1; \
	$(MAKE) scan-shift LEVEL=top NETLIST=$(TOP_CLOSE)/6_final.odb \
	  PARTITIONS="$(LANE_CLOSE)/6_final.odb $(INDEX_CLOSE)/6_final.odb" || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) -j $(FLAT_JOBS) flat-timing || status=1; \
	$(MAKE) -j $(FLAT_JOBS) flat-clocks || status=1; \
	exit $$status

# The build's record (runs/clean_build.rst): placement and tree slack from each level's report, overflow and
# router violations from the flow's logs, the closure's figures and each sign-off run's, with the wall times.
.PHONY: build-record
build-record:
	for level in lane index top; do for stage in 3_place 4_cts; do \
	  $(MAKE) $$level-report STAGE=$$stage > /dev/null || exit 1; \
	done; done
	$(PYTHON) scripts/build_record.py --commit $$(git rev-parse --short HEAD) --out runs/clean_build.rst

# FLAT TIMING
# The whole design is timed in one OpenSTA session per mode and corner, from the hand-off folders
# of the three levels. FLAT_FINAL=0 also accepts parasitics estimated on placed databases.
FLAT_TOP ?= build/views/lti_top
FLAT_LANE ?= build/views/lti_lane
FLAT_INDEX ?= build/views/lti_index
FLAT_CONSTRAINTS ?= constraints/lti_top
FLAT_FINAL ?= 1
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow typical fast
FLAT_OUT ?= build/flat

# The specification's clock limits, which a tighter value on the command line must fail.
CLOCK_INSERTION_PS ?= 590
CLOCK_PARTITION_PS ?= 350
CLOCK_SKEW_PS ?= 100

flat_env = FLAT_ROOT=$(CURDIR) FLAT_TOP=$(FLAT_TOP) FLAT_LANE=$(FLAT_LANE) FLAT_INDEX=$(FLAT_INDEX) \
  FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_FINAL=$(FLAT_FINAL) \
  CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_PARTITION_PS=$(CLOCK_PARTITION_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS)

# One target a session, so that make -j 2 runs two at once. A session prints its figures and then
# fails if its script did.
flat_session = $(flat_env) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS=$(FLAT_OUT)/libraries_$(2).txt \
  sta -no_splash -exit scripts/$(3).tcl > $(FLAT_OUT)/$(4).log 2>&1; status=$$?; \
  grep -h "^FLAT\|^SPEF\|^CLOCK\|^BUDGET" $(FLAT_OUT)/$(4).log; exit $$status

flat_timing_runs := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing.$(mode).$(corner)))
flat_clock_runs := $(foreach corner,$(FLAT_CORNERS),flat-clocks.$(corner))

.PHONY: flat-libraries flat-timing flat-clocks flat-check $(flat_timing_runs) $(flat_clock_runs)
flat-libraries:
	@mkdir -p $(FLAT_OUT)
	@for corner in slow typical fast; do \
	  variable=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	  for level in lane index; do \
	    $(call flow_print,$$level) print-$$variable | sed -n "s/^$$variable: //p" | tr ' ' '\n'; \
	  done | grep . | sort -u > $(FLAT_OUT)/libraries_$$corner.txt; \
	done

$(flat_timing_runs): flat-timing.%: flat-libraries
	@$(call flat_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),flat_timing,timing_$(subst .,_,$*))

flat-timing: $(flat_timing_runs)

# Clock figures are taken in mission mode, which has both clocks at their own periods.
$(flat_clock_runs): flat-clocks.%: flat-libraries
	@$(call flat_session,func,$*,flat_clocks,clocks_$*)

flat-clocks: $(flat_clock_runs)

# What the top uses of each partition port group's cycle, per placement, in mission mode at SS
# (scripts/flat_budget.tcl), from which doc/constraints.rst sets the partitions' port budgets.
.PHONY: flat-budget
flat-budget: flat-libraries
	@$(call flat_session,func,slow,flat_budget,budget_slow)

# Worst setup slack through each port bus of a partition timed alone at SS, with the SDC files given.
PORT_LEVEL ?= lane
PORT_SDC ?= constraints/lti_$(PORT_LEVEL)_func.sdc
.PHONY: port-slack
port-slack: flat-libraries
	@PORT_LEVEL=$(PORT_LEVEL) PORT_VIEWS=$(FLAT_$(shell echo $(PORT_LEVEL) | tr a-z A-Z)) PORT_LIBS=$(FLAT_OUT)/libraries_slow.txt \
	  PORT_SDC="$(PORT_SDC)" sta -no_splash -exit scripts/port_slack.tcl > $(FLAT_OUT)/ports_$(PORT_LEVEL).log 2>&1; \
	  status=$$?; grep -h "^PORT" $(FLAT_OUT)/ports_$(PORT_LEVEL).log; exit $$status

# The partitions' budgets from flat budget runs: each bus's budget lies midway between what the top uses
# and what the partition's own paths leave, over every placement, or each bit's where no one budget fits
# the bus. Writes constraints/lti_lane_rebudget.sdc and lti_index_rebudget.sdc, which sign-off and
# hand-off read after the mission SDC.
REBUDGET_LOGS ?= $(FLAT_OUT)/budget_slow.log
REBUDGET_SOURCE ?= $(REBUDGET_LOGS)
.PHONY: rebudget
rebudget:
	$(PYTHON) scripts/rebudget.py $(REBUDGET_LOGS) --source "$(REBUDGET_SOURCE)"

# The committed budgets against a new measurement (the rebudget's "after"): each budget must lie between
# the top's use and the partition's room in every placement. Writes nothing, and fails on a budget outside.
.PHONY: rebudget-check
rebudget-check:
	$(PYTHON) scripts/rebudget.py $(REBUDGET_LOGS) --check constraints

# The budget check on a hand-written measurement (it must pass the good budgets and fail the tight ones), then
# both scripts on a small three-level case: they must pass on it, and fail on a missing SPEF, on a
# SPEF of another netlist, on a partition that no path leaves, on a core_clk period that no path meets
# and on a tightened clock limit.
FLAT_CASE := $(FLAT_OUT)/case
flat_case = $(MAKE) --no-print-directory FLAT_OUT=$(FLAT_OUT)/case_$(1) FLAT_TOP=$(FLAT_CASE)/top \
  FLAT_LANE=$(FLAT_CASE)/lane FLAT_INDEX=$(FLAT_CASE)/$(2) FLAT_CONSTRAINTS=tests/cases/flat/$(or $(3),case) \
  FLAT_MODES=func FLAT_CORNERS=slow

flat-check:
	mkdir -p $(FLAT_OUT)
	$(PYTHON) scripts/rebudget.py tests/cases/rebudget/budget_slow.log --check tests/cases/rebudget/good
	! $(PYTHON) scripts/rebudget.py tests/cases/rebudget/budget_slow.log --check tests/cases/rebudget/tight > $(FLAT_OUT)/case_rebudget.log
	grep -q "^CHECK lane input cin_valid .* FAIL" $(FLAT_OUT)/case_rebudget.log
	$(PYTHON) tests/cases/flat/make_case.py $(FLAT_CASE)
	$(call flat_case,good,index) flat-timing flat-clocks
	! $(call flat_case,missing,index_missing) flat-timing > $(FLAT_OUT)/case_missing.log 2>&1
	grep -q "^FLAT ERROR missing .*/index_missing/lti_index_slow.spef" $(FLAT_OUT)/case_missing.log
	! $(call flat_case,budget,index_missing) flat-budget > $(FLAT_OUT)/case_budget.log 2>&1
	grep -q "^FLAT ERROR missing .*/index_missing/lti_index_slow.spef" $(FLAT_OUT)/case_budget.log
	! $(call flat_case,foreign,index_foreign) flat-timing > $(FLAT_OUT)/case_foreign.log 2>&1
	grep -q "^FLAT ERROR .* loaded drivers without parasitics at SS" $(FLAT_OUT)/case_foreign.log
	! $(call flat_case,tied,index_tied) flat-timing > $(FLAT_OUT)/case_tied.log 2>&1
	grep -q "^FLAT func SS setup u_index -> top none" $(FLAT_OUT)/case_tied.log
	! $(call flat_case,short,index,short) flat-timing > $(FLAT_OUT)/case_short.log 2>&1
	grep -q "^FLAT func SS setup whole -[0-9.]* ps FAIL" $(FLAT_OUT)/case_short.log
	grep -q "^FLAT ERROR negative slack at func SS" $(FLAT_OUT)/case_short.log
	! $(call flat_case,tight,index) flat-clocks CLOCK_PARTITION_PS=10 > $(FLAT_OUT)/case_tight.log 2>&1
	grep -q "^CLOCK SS core_clk partition u_lane0 .* limit 10 FAIL" $(FLAT_OUT)/case_tight.log
	$(call flat_case,ports,index) port-slack PORT_LEVEL=index PORT_SDC=tests/cases/flat/case_partition.sdc > $(FLAT_OUT)/case_ports.log 2>&1
	grep -q "^PORT SS index output d_out [0-9.]* ps" $(FLAT_OUT)/case_ports.log
	! $(call flat_case,ports_tied,index_tied) port-slack PORT_LEVEL=index PORT_SDC=tests/cases/flat/case_partition.sdc > $(FLAT_OUT)/case_ports_tied.log 2>&1
	grep -q "^PORT SS index output d_out none" $(FLAT_OUT)/case_ports_tied.log
	@echo "flat_check: both scripts passed the good case and failed the five bad ones, the budget script failed on the missing SPEF, the port slack script failed on the tied output, and the budget check failed on a budget above the room"
