# Top level flow

.PHONY: top-slice-views top-synth top-floorplan top-place top-place-repair top-cts top-grt top-route top-final
.PHONY: top-finish top-slice-cell top-final-reports top-image top-bumps top-signoff

# Run one ORFS step of the top. With TOP_RESUME=1 the step starts from the
# results already in the build folder, without remaking what they depend on,
# so that a change of the RTL or the slice views during a long run does not
# start the top again from synthesis.
top_step = $(call orfs,rcc,$(if $(TOP_RESUME),$(2),$(1)))

# Slice views from the slice's newest database, written without going through
# the slice flow's make dependencies
TOP_SLICE_SOURCE ?= $(if $(wildcard $(call results,rcc_slice)/3_6_place_repair_timing.odb),3_6_place_repair_timing,3_place)

# A view from before the slice's clock tree gets the tree's root load on its
# clock pin, as it gets no insertion delay
top-slice-views:
	$(call slice_views,$(TOP_SLICE_SOURCE),$(SLICE_VIEW_CORNERS))
	$(if $(filter 2_% 3_%,$(TOP_SLICE_SOURCE)),PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  tclsh $(FLOW_ROOT)/rcc/slice_clock_pin.tcl $(FLOW_WORK)/rcc_slice/views)

top-synth:
	$(call orfs,rcc,synth)

top-floorplan: $(if $(TOP_RESUME),,top-synth)
	$(call top_step,floorplan,do-floorplan)

# Place, repair setup on the legal placement by the top's own step, and start
# the tree from there
top-place: $(if $(TOP_RESUME),,top-floorplan)
	$(call top_step,place,do-place)
	$(call gpl_diverged,rcc)
	$(MAKE) --no-print-directory top-place-repair

# Stage figures in the flow's own mode and in the modes named here, setup
# at SS and hold at FF, and the tree's figures at both corners
TOP_REPORT_MODES ?= func mbist

top-place-repair:
	$(call flow_script,rcc,3_5_place_dp.odb,../flow/rcc/place_repair.tcl,,RESULTS_DIR=$(call results,rcc))
	cp $(call results,rcc)/3_6_place_repair_timing.odb $(call results,rcc)/3_place.odb
	$(call flow_script,rcc,3_place.odb,report_stage.tcl)
	$(call stage_report,rcc,3_place,$(TOP_REPORT_MODES))

top-cts: $(if $(TOP_RESUME),,top-place)
	$(call top_step,cts,do-cts)
	$(call flow_script,rcc,4_cts.odb,report_stage.tcl,,RCC_CLOCK_TREE_BUILT=1)
	$(call stage_report,rcc,4_cts,$(TOP_REPORT_MODES))
	$(call clock_report,rcc,4_cts)

top-grt: $(if $(TOP_RESUME),,top-cts)
	$(call top_step,grt,do-grt)
	$(call stage_report,rcc,5_1_grt,$(TOP_REPORT_MODES))

top-route: $(if $(TOP_RESUME),,top-grt)
	$(call top_step,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Fill, final report with extraction, then the GDS merged with the slices'
top-final: top-finish
	$(MAKE) --no-print-directory top-slice-cell
	$(MAKE) --no-print-directory top-final-reports

# The GDS merge reads only the final DEF, which the final report writes
# before its extraction, so RCC_FINISH_STEPS=do-gds can run beside
# RCC_FINISH_STEPS=do-finish once that is written
RCC_FINISH_STEPS ?= do-finish do-gds

top-finish: $(if $(TOP_RESUME),,top-route)
	$(call top_step,finish,$(RCC_FINISH_STEPS))

# A top floorplanned on an earlier slice stage's views keeps that stage's
# slice cell; move the slices to the routed LEF's cell where only the cell's
# obstructions differ (flow/rcc/slice_cell.tcl)
top-slice-cell:
	rm -f $(call results,rcc)/6_final.slice.odb
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCC_ODB=$(call results,rcc)/6_final.odb \
	  RCC_SLICE_LEF=$(FLOW_WORK)/rcc_slice/views/rcc_slice.lef RCC_WORK=$(FLOW_WORK)/rcc/slice_cell \
	  RCC_OUT_ODB=$(call results,rcc)/6_final.slice.odb openroad -no_init -exit $(FLOW_ROOT)/rcc/slice_cell.tcl
	if [ -f $(call results,rcc)/6_final.slice.odb ]; then \
	  mv $(call results,rcc)/6_final.slice.odb $(call results,rcc)/6_final.odb; fi

top-final-reports:
	$(call stage_report,rcc,6_final,$(TOP_REPORT_MODES))
	$(call clock_report,rcc,6_final)

top-image:
	$(call level_image,rcc)

# Bump feed points for sign-off, from the M9 straps of the floorplan
top-bumps:
	$(call flow_script,rcc,2_floorplan.odb,../flow/rcc/bumps.tcl,,RCC_BUMPS=$(RCC_ROOT)/signoff/rcc_bumps.toml)

top-signoff:
	cd $(RCC_ROOT) && $(SIGNOFF) run signoff/rcc.toml --out build/signoff/rcc -j $(FLOW_CORES)
