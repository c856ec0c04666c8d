# Slice partition setup

ifeq ($(RCC_ROOT),)
RCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export RCC_ROOT
RCC_FLOW = $(RCC_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = rcc_slice
export DESIGN_NICKNAME = rcc_slice

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
# Take the slice's own source list, so that an edit to a top-level module
# does not make the slice's synthesis out of date
RCC_SLICE_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(RCC_ROOT)/designs/rcc_slice.json)
export VERILOG_FILES = $(addprefix $(RCC_ROOT)/,$(RCC_SLICE_FILES))
export SDC_FILE = $(RCC_FLOW)/rcc_slice/constraints.sdc
export RCC_FLOW_SDC = $(RCC_FLOW)/sdc/rcc_slice_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Macros
RCC_MACROS = fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(RCC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RCC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(RCC_FLOW)/common/map_arrays.tcl

# Floorplan at 53% of the synthesized cells and macros, macro columns at both ends.
# The core is 244.944 um wide for a netlist whose synthesized cells and macros
# fill 13,528 um2.
export DIE_AREA = 0 0 247.104 106.38
export CORE_AREA = 1.08 1.08 246.024 105.30
export FOOTPRINT_TCL = $(RCC_FLOW)/rcc_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export POST_FLOORPLAN_TCL = $(RCC_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RCC_FLOW)/rcc_slice/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.3
export MACRO_ROWS_HALO_Y = 0.54
export RCC_ROW_MIN_WIDTH = 14

# Guide each collar to its macro's pins during global placement
export RCC_COLLAR_GUIDES = 1
export TAPCELL_TCL = $(RCC_FLOW)/common/tapcell.tcl
export PDN_TCL = $(RCC_FLOW)/rcc_slice/pdn.tcl

# Placement. A target density of 0.55 spread the fan-out of the S3
# forwarding select over the whole slice and lost 340 ps on it, although
# 0.62 packs the logic beside the inner banks' pins to 90% and more.
export PLACE_DENSITY = 0.62

# Global placement without its routability mode. Its congestion estimate
# stays above 3 on this slice, so the mode reverts its inflation every time,
# and on the netlist of commit f4c1336 its loops diverged (GPL-0323) and left
# a placement at 25% overflow that read -523 ps after detailed placement.
export GPL_ROUTABILITY_DRIVEN = 0

# Global placement in its timing-driven mode. With the arrays mapped to flops
# after reading, that mode diverged in run rcc_slice-flow-8 (GPL-0999, fallback
# at 24.7% overflow, the middle of the slice packed to 84%), and run 9 placed
# without it: its repair started from -340 ps, and the routed slice missed
# setup by 126 ps with a fifth of the worst path's delay in wire. On the RTL
# with the window's merge fix it converged at iteration 335 in run
# rcc_slice-flow-10, whose placement repair started from -37 ps and ended
# with positive slack. A divergence still stops the flow (gpl_diverged).
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RCC_FLOW)/rcc_slice/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(RCC_FLOW)/common/post_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(RCC_FLOW)/rcc_slice/pre_repair.tcl
export RCC_SCAN_CHAINS = 4

# Clock tree on one buffer size, macros hung on the register tree afterwards
export PRE_CTS_TCL = $(RCC_FLOW)/rcc_slice/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
# Leaf clusters of at most 30 um. With the builder's default clustering the write
# buffers' gated leaf nets spanned 70 to 80 um and their clock pins read up
# to 108 ps of slew at TT, against the specification's 60 ps.
export CTS_CLUSTER_DIAMETER = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RCC_FLOW)/rcc_slice/post_cts.tcl

# Repair margins in ps. Flat timing reads hold inside the slice 4 to 6 ps
# worse than the slice alone, and the extracted routes differ from the
# estimate by a few ps more, so hold keeps 10 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(RCC_FLOW)/rcc_slice/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCC_FLOW)/rcc_slice/post_global_route.tcl

# Setup margin of the sizing on the global routes, for the extracted wires
# that read worse than the global routes on run rcc_slice-flow-10
export RCC_GRT_SETUP_MARGIN = 20
export OR_SEED = 7
