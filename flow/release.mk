# Whole sign-off and hand-off views

.PHONY: signoff signoff-run views top-views

RELEASE_VIEWS := $(RCC_ROOT)/build/views
TOP_VIEW_CORNERS ?= slow typical fast

# Rebuild both levels to GDS, then run the command on each level and the
# project's own checks. Every step runs even when one before it misses, and
# the target fails at the end if any of them did.
signoff:
	$(MAKE) -C $(RCC_ROOT) --no-print-directory slice-flow
	$(MAKE) -C $(RCC_ROOT) --no-print-directory top-final
	$(MAKE) -C $(RCC_ROOT) --no-print-directory signoff-run

signoff-run:
	cd $(RCC_ROOT) && status=0; \
	$(SIGNOFF) run signoff/rcc_slice.toml -j $(FLOW_CORES) --out build/signoff/rcc_slice || status=1; \
	$(SIGNOFF) run signoff/rcc.toml -j $(FLOW_CORES) --out build/signoff/rcc || status=1; \
	$(MAKE) -C $(RCC_ROOT) --no-print-directory -k checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one level or check is not signed off"; fi; \
	exit $$status

# Hand-off views of the top: GDS, abstract LEF, Liberty for each corner, the
# routed netlist, its extracted wires and the constraints of each mode. The
# top's timing views are written one corner a session, like the slice's.
views: top-final top-views

top-views:
	rm -rf $(RELEASE_VIEWS)
	mkdir -p $(RELEASE_VIEWS)
	$(foreach corner,$(TOP_VIEW_CORNERS),$(call flow_script,rcc,6_final.odb,write_views.tcl,,\
	  RCC_CORNER=$(corner) RCC_VIEWS=$(RELEASE_VIEWS)) && ) true
	cp $(call results,rcc)/6_final.gds $(RELEASE_VIEWS)/rcc.gds
	cp $(call results,rcc)/6_final.v $(RELEASE_VIEWS)/rcc.v
	cp $(call results,rcc)/6_final.spef $(RELEASE_VIEWS)/rcc.spef
	$(foreach mode,func shift mbist,$(call flow_script,rcc,6_final.odb,write_sdc.tcl,,\
	  RCC_MODE=$(mode) RCC_VIEWS=$(RELEASE_VIEWS)) && ) true
	ls -l $(RELEASE_VIEWS)
