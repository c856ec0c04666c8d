# Physical flow on ORFS

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RCC_ROOT := $(abspath $(FLOW_ROOT)/..)
FLOW_BUILD := $(RCC_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
SIGNOFF ?= signoff

# The platform sets DONT_USE_CELLS after the design configuration is read,
# so the list is given on the command line. DFFHQx4 has no scan twin, and
# flops stay on RVT, so sizing may not move them to another threshold.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*_L DFFHQN*_SL SDFH*_L SDFH*_SL

# Work folder and extra settings, both changed by the CI targets
FLOW_WORK = $(FLOW_BUILD)
FLOW_SETTINGS =

# Run ORFS targets for one level
orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(FLOW_ROOT)/$(1)/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK))/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	RCC_ROOT=$(RCC_ROOT) \
	RCC_SLICE_VIEWS=$(abspath $(FLOW_WORK))/rcc_slice/views \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(FLOW_SETTINGS) \
	$(2)

results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base
settings = $(FLOW_WORK)/$(1)/objects/asap7/$(1)/base/vars.tcl

# Run one of the project's scripts in the flow's settings
flow_script = $(call orfs,$(1),vars) >/dev/null && \
	FLOW_HOME=$(FLOW_HOME) RCC_LEVEL=$(1) RCC_SETTINGS='$(call settings,$(1)) $(4)' RCC_ODB=$(call results,$(1))/$(2) \
	RCC_SYNTH_ODB=$(call results,$(1))/1_synth.odb RCC_REPORT=$(FLOW_WORK)/$(1)/$(basename $(2)).txt $(5) \
	openroad -no_init -threads $(FLOW_CORES) -exit $(RCC_ROOT)/scripts/$(3)

# Check a placed slice against settings that miss the layer and utilization
# targets. The check must fail on exactly those, not on a missing input.
floorplan_bad = log=$(FLOW_WORK)/rcc_slice/floorplan_bad.log; \
	$(call flow_script,rcc_slice,$(1),check_floorplan.tcl,$(RCC_ROOT)/tests/cases/floorplan_bad_settings.tcl) >$$log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)  |Floorplan check' $$log; \
	if [ $$status -eq 0 ]; then echo "$@: a bad input passed"; exit 1; fi; \
	if ! grep -q '^FAIL  routing_layers' $$log || ! grep -q '^FAIL  start_utilization' $$log; then \
	  tail -20 $$log; echo "$@: the check failed for another reason"; exit 1; \
	fi; \
	echo "$@: rejected as expected"

# Write the slice views, one corner a session, because a session with both
# corners gives the fast view the slow clock-to-output
slice_views = $(foreach corner,$(2),$(call flow_script,rcc_slice,$(1).odb,write_views.tcl,,\
	RCC_CORNER=$(corner) RCC_VIEWS=$(FLOW_WORK)/rcc_slice/views) && ) \
	echo "Slice views from $(1) in $(FLOW_WORK)/rcc_slice/views"

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-gds slice-views
.PHONY: slice-flow slice-abstract slice-image
.PHONY: check-floorplan check-floorplan-bad
.PHONY: ci-slice-gpl ci-floorplan ci-floorplan-bad ci-top-synth ci-early

# Slice partition
slice-synth:
	$(call orfs,rcc_slice,synth)

slice-floorplan: slice-synth
	$(call orfs,rcc_slice,floorplan)

# Stage figures in each named mode, written beside the stage's database as
# STAGE.MODE.txt, and skipped when that file is newer than the database
SLICE_REPORT_MODES ?= func shift mbist

stage_report = $(foreach mode,$(3),\
	if [ $(FLOW_WORK)/$(1)/$(2).$(mode).txt -nt $(call results,$(1))/$(2).odb ]; then \
	  echo "Figures of $(2) in $(mode) are current"; else \
	  $(call flow_script,$(1),$(2).odb,report_stage.tcl,,RCC_MODE=$(mode) RCC_REPORT=$(FLOW_WORK)/$(1)/$(2).$(mode).txt); fi && ) true

# Clock tree figures, one corner a session
clock_report = $(foreach corner,slow fast,\
	$(call flow_script,$(1),$(2).odb,report_clock.tcl,,RCC_CORNER=$(corner) RCC_REPORT=$(FLOW_WORK)/$(1)/$(2).clock.$(corner).txt) && ) true

# Place, then repair setup on the legal placement. The slice's hook sizes
# over every failing endpoint first, and the stock repair, which buffers and
# clones as well, then takes the worst fifth. The tree step reads
# 3_place.odb, so the repaired placement takes its place, with its own time
# so that a later stage is not rebuilt by the copy alone.
SLICE_PLACE_REPAIR ?= TNS_END_PERCENT=20

# A global placement that diverges falls back to a snapshot with a quarter
# of its area still overlapping (run rcc_slice-flow-8), so it stops the flow.
gpl_log = $(FLOW_WORK)/$(1)/logs/asap7/$(1)/base/3_3_place_gp.log
gpl_diverged = test -f $(gpl_log) && ! grep -H 'GPL-0999' $(gpl_log)

slice-place: slice-floorplan
	$(call orfs,rcc_slice,place)
	$(call gpl_diverged,rcc_slice)
	$(call orfs,rcc_slice,place_repair_timing $(SLICE_PLACE_REPAIR))
	cmp -s $(call results,rcc_slice)/3_6_place_repair_timing.odb $(call results,rcc_slice)/3_place.odb || \
	  cp -p $(call results,rcc_slice)/3_6_place_repair_timing.odb $(call results,rcc_slice)/3_place.odb
	$(call stage_report,rcc_slice,3_6_place_repair_timing,$(SLICE_REPORT_MODES))

# Later stages each restart from the database of the stage before, which
# must exist, and never rebuild an earlier stage
slice-cts:
	$(call orfs,rcc_slice,do-cts)
	$(call stage_report,rcc_slice,4_cts,$(SLICE_REPORT_MODES))
	$(call clock_report,rcc_slice,4_cts)

# Global route alone, to judge overflow and slack before detailed routing.
# The stock repair is skipped. Each move there reroutes nets, and with the
# tree step's settings it reached 430 of 2,253 endpoints in 20 minutes, with
# the worst fifth 630 moves in 58 minutes, on nets that congestion had
# stretched. The slice's own hook repairs slew and hold instead.
SLICE_GRT_REPAIR ?= SKIP_INCREMENTAL_REPAIR=1

slice-grt:
	$(call orfs,rcc_slice,do-5_1_grt $(SLICE_GRT_REPAIR))
	$(call stage_report,rcc_slice,5_1_grt,func)

slice-route:
	$(call orfs,rcc_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing ECO on the routed slice, from the filled route to the database that
# the final stage reads. It swaps thresholds only, which keeps every wire.
# A detailed route in a fresh session on the routed slice took guides from a
# new global route for every net and stood at 840,967 violations a third of
# the way through its first pass, so changes that need wires go into the
# stages before the route instead.
# The ECO times the func mode's own constraints, because the flow's SDC
# missed hold at the bank macros' data pins by up to 19 ps after the route.
# The setup margin of 30 ps covers the 25.5 ps by which sign-off read the
# input port path time_now[7] to req_data[45] lower than the ECO did on run
# rcc_slice-flow-7 (sign-off gives no clock reconvergence credit from an input
# delay's reference pin, the ECO's timer does), and the slew
# bound of 290 ps the same gap under the 320 ps limit. The swaps are applied
# in a session of their own, because extraction drops the router's patches.
# The clock slew pass times the typical corner alone, where sign-off bounds
# register clock pins by 60 ps, and keeps 5 ps under that bound for the gap
# between its extraction and sign-off's.
SLICE_ECO_CLOCK_SETTINGS ?= RCC_ECO_CLOCK_SLEW_PS=55 RCC_ECO_SDC=$(FLOW_ROOT)/sdc/rcc_slice_func.sdc
SLICE_ECO_SETTINGS ?= RCC_ECO_SETUP_MARGIN=30 RCC_ECO_HOLD_MARGIN=5 RCC_ECO_SLEW_PS=290 \
	RCC_ECO_SDC=$(FLOW_ROOT)/sdc/rcc_slice_func.sdc

slice-eco:
	set -o pipefail; $(call flow_script,rcc_slice,5_3_fillcell.odb,../flow/common/eco_clock.tcl,,\
	  RCC_CORNER=typical RCC_ECO_CLOCK_SWAPS=$(FLOW_WORK)/rcc_slice/eco_clock_swaps.txt $(SLICE_ECO_CLOCK_SETTINGS)) 2>&1 \
	  | tee $(FLOW_WORK)/rcc_slice/eco.log
	set -o pipefail; $(call flow_script,rcc_slice,5_3_fillcell.odb,../flow/common/eco.tcl,,\
	  RCC_ECO_PRESWAPS=$(FLOW_WORK)/rcc_slice/eco_clock_swaps.txt \
	  RCC_ECO_SWAPS=$(FLOW_WORK)/rcc_slice/eco_swaps.txt $(SLICE_ECO_SETTINGS)) 2>&1 | tee -a $(FLOW_WORK)/rcc_slice/eco.log
	set -o pipefail; RCC_ODB=$(call results,rcc_slice)/5_3_fillcell.odb RCC_ECO_ODB=$(call results,rcc_slice)/5_route.odb \
	  RCC_ECO_SWAPS=$(FLOW_WORK)/rcc_slice/eco_swaps.txt \
	  openroad -no_init -exit $(FLOW_ROOT)/common/eco_apply.tcl 2>&1 | tee -a $(FLOW_WORK)/rcc_slice/eco.log
	grep '^ECO ' $(FLOW_WORK)/rcc_slice/eco.log

# Fill, final report with extraction, then the merged GDS
slice-gds:
	$(call orfs,rcc_slice,do-finish)
	$(call orfs,rcc_slice,do-gds)
	$(call stage_report,rcc_slice,6_final,$(SLICE_REPORT_MODES))
	$(call clock_report,rcc_slice,6_final)

# Every stage in order, from synthesis to the routed views
slice-flow:
	$(MAKE) -C $(RCC_ROOT) --no-print-directory slice-place
	$(MAKE) -C $(RCC_ROOT) --no-print-directory slice-cts
	$(MAKE) -C $(RCC_ROOT) --no-print-directory slice-grt
	$(MAKE) -C $(RCC_ROOT) --no-print-directory slice-route
	$(MAKE) -C $(RCC_ROOT) --no-print-directory slice-eco
	$(MAKE) -C $(RCC_ROOT) --no-print-directory slice-gds
	$(MAKE) -C $(RCC_ROOT) --no-print-directory slice-views

# Slice views for the top. The routed ones come from the final database
# with its extracted wires. Until then the abstract of the repaired
# placement lets the top start.
SLICE_ABSTRACT_SOURCE ?= 3_6_place_repair_timing
SLICE_VIEW_CORNERS ?= slow typical fast

slice-views:
	$(call slice_views,6_final,$(SLICE_VIEW_CORNERS))

slice-abstract: slice-place
	$(call slice_views,$(SLICE_ABSTRACT_SOURCE),$(SLICE_VIEW_CORNERS))

# Layout picture of a placed level, shrunk to a small palette image, with a
# heat map such as "Estimated Congestion (RUDY)" when LEVEL_HEATMAP names one
LEVEL_IMAGE_STAGE ?= 3_place
LEVEL_HEATMAP ?=

level_image = QT_QPA_PLATFORM=offscreen RCC_ODB=$(call results,$(1))/$(LEVEL_IMAGE_STAGE).odb \
	RCC_IMAGE=$(FLOW_WORK)/$(1)/$(LEVEL_IMAGE_STAGE).png $(if $(LEVEL_HEATMAP),RCC_HEATMAP='$(LEVEL_HEATMAP)') \
	openroad -no_init -exit $(RCC_ROOT)/scripts/layout_image.tcl && \
	convert $(FLOW_WORK)/$(1)/$(LEVEL_IMAGE_STAGE).png -resize 800x -colors 32 \
	  PNG8:$(FLOW_WORK)/$(1)/$(LEVEL_IMAGE_STAGE)_small.png

slice-image:
	$(call level_image,rcc_slice)

# Floorplan and scan targets on the placed slice
check-floorplan:
	$(call flow_script,rcc_slice,3_place.odb,check_floorplan.tcl)

check-floorplan-bad:
	@$(call floorplan_bad,3_place.odb)

# Continuous integration runs in its own folder. Its gate checks constraints,
# macros and supplies rather than slack, so the slice is placed without the
# timing and routability passes to stay near the CI budget.
CI_TARGETS := ci-slice-gpl ci-floorplan ci-floorplan-bad ci-top-synth ci-early
$(CI_TARGETS): FLOW_WORK = $(FLOW_BUILD)/ci
$(CI_TARGETS): FLOW_SETTINGS = REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

# Slice through global placement and its gate
ci-slice-gpl:
	$(call orfs,rcc_slice,synth)
	$(call orfs,rcc_slice,floorplan)
	$(call orfs,rcc_slice,$(call results,rcc_slice)/3_3_place_gp.odb)
	$(call flow_script,rcc_slice,3_3_place_gp.odb,check_gpl.tcl)

# Floorplan and scan targets on the same database
ci-floorplan: ci-slice-gpl
	$(call flow_script,rcc_slice,3_3_place_gp.odb,check_floorplan.tcl)

ci-floorplan-bad: ci-slice-gpl
	@$(call floorplan_bad,3_3_place_gp.odb)

# Top synthesis against views of the globally placed slice
ci-top-synth: ci-slice-gpl
	$(call slice_views,3_3_place_gp,$(SLICE_VIEW_CORNERS))
	$(call orfs,rcc,synth)

# Early constraint checks on both levels. The top judges paths through the
# slices only where its configuration lets the view folder be given.
CI_TOP_VIEWS = $(if $(shell grep -s '^slice_views *=' $(RCC_ROOT)/signoff/rcc.toml),-D slice_views=build/flow/ci/rcc_slice/views)

ci-early: ci-slice-gpl ci-top-synth
	cd $(RCC_ROOT) && $(SIGNOFF) run signoff/rcc_slice.toml --early $(call results,rcc_slice)/3_3_place_gp.odb \
	  -j $(FLOW_CORES) --out build/signoff/early-rcc_slice
	cd $(RCC_ROOT) && $(SIGNOFF) run signoff/rcc.toml --early $(call results,rcc)/1_2_yosys.v $(CI_TOP_VIEWS) \
	  -j $(FLOW_CORES) --out build/signoff/early-rcc

include $(FLOW_ROOT)/top.mk
include $(FLOW_ROOT)/release.mk
