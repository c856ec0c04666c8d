# Top level flow

.PHONY: top-synth top-floorplan top-place top-image

top-synth: slice-abstract
	$(call orfs,rcc,synth)

top-floorplan: top-synth
	$(call orfs,rcc,floorplan)

top-place: top-floorplan
	$(call orfs,rcc,place)
	$(call flow_script,rcc,3_place.odb,report_stage.tcl)

top-image:
	$(call level_image,rcc)

