# Top level setup

ifeq ($(RCC_ROOT),)
RCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export RCC_ROOT
RCC_FLOW = $(RCC_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = rcc
export DESIGN_NICKNAME = rcc

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang

# The slice's own sources stay out, since the slice enters as its Liberty view.
export VERILOG_FILES = $(RCC_ROOT)/rtl/rcc_pkg.sv \
  $(filter-out %/rcc_pkg.sv %/rcc_slice.sv %/rcc_slice_%.sv,$(sort $(wildcard $(RCC_ROOT)/rtl/*.sv)))
export SDC_FILE = $(RCC_FLOW)/rcc/constraints.sdc
export RCC_FLOW_SDC = $(RCC_FLOW)/sdc/rcc_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Macros and the slice views, which CI takes from a folder of its own
RCC_MACROS = fakeregfile_128x64 fakeram_256x64
RCC_SLICE_VIEWS ?= $(RCC_ROOT)/build/flow/rcc_slice/views
export ADDITIONAL_LEFS = $(foreach macro,$(RCC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(RCC_SLICE_VIEWS)/rcc_slice.lef
# The slice's own macros are listed too, because the front end checks every
# module of the sources, the slice's wrappers included. The slice enters
# synthesis as its Liberty view, so that its instances carry no parameters.
RCC_SLICE_MACROS = fakeram_256x128 fakeram7_128x64
RCC_MACRO_LIBS = $(foreach macro,$(RCC_MACROS) $(RCC_SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(RCC_MACRO_LIBS) $(RCC_SLICE_VIEWS)/rcc_slice_slow.lib

# The register file ships without a layout. The slice's cell stays empty too
# until the slice is routed and its GDS exists.
RCC_SLICE_GDS = $(RCC_ROOT)/build/flow/rcc_slice/results/asap7/rcc_slice/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(RCC_SLICE_GDS))
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fake.*,fake.*|rcc_slice)

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RCC_MACRO_LIBS) $(RCC_SLICE_VIEWS)/rcc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RCC_MACRO_LIBS) $(RCC_SLICE_VIEWS)/rcc_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RCC_MACRO_LIBS) $(RCC_SLICE_VIEWS)/rcc_slice_typical.lib

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# Map arrays to flops before Yosys packs several entries into one wide word,
# so that every flop keeps the name of its own entry
export SYNTH_CANONICALIZE_TCL = $(RCC_FLOW)/common/map_arrays.tcl

# Floorplan from the slice outline and a 4.32 um slice channel, with the
# height at 3:2 of the width. That gives a spine of 119.61 um, whose extra
# height over the planned 80 um carries the horizontal wires that overflowed
# beside the spine macros. The north slices stay on the row grid.
export DIE_AREA = 0 0 500.688 334.53
export CORE_AREA = 1.08 1.08 499.608 333.45
export FOOTPRINT_TCL = $(RCC_FLOW)/rcc/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5 M7
export POST_FLOORPLAN_TCL = $(RCC_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RCC_FLOW)/rcc/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.3
export MACRO_ROWS_HALO_Y = 0.54
export RCC_ROW_MIN_WIDTH = 14
export RCC_SLICE_CHANNEL = 4.32
export TAPCELL_TCL = $(RCC_FLOW)/common/tapcell.tcl
export PDN_TCL = $(RCC_FLOW)/rcc/pdn.tcl

# Placement
# Spread the top's cells over the spine, because its routing rather than its
# area sets what fits
export PLACE_DENSITY = 0.45
# Global placement without its routability mode, as in the slice. On the
# netlist with the arrays mapped after reading, the mode could not reach its
# congestion target (top 5% at 1.03), reverted its inflation fourteen times,
# and the placement then diverged (GPL-0324, fallback to iteration 1830 at
# 18.9% overflow), which stopped the flow.
export GPL_ROUTABILITY_DRIVEN = 0
# And without its timing-driven mode. Without the routability mode the
# placement still diverged (GPL-0324, fallback to iteration 405 at 18.7%
# overflow), ten iterations after the timing-driven mode's second net
# reweighting at 19.4% overflow, as the slice's had in run rcc_slice-flow-8.
# The top's own repair after placement then works from the plain placement.
export GPL_TIMING_DRIVEN = 0
# The placement diverged a third time without either mode, ten iterations
# after 19.2% overflow. The placer's remedy for a divergence is a smaller
# step of its density penalty: with a largest step coefficient of 1.03
# instead of 1.05 it converged to 10% overflow at iteration 768, while the
# timing-driven mode with the same step diverged again at 17.6% overflow.
export MAX_PLACE_STEP_COEF = 1.03
export PRE_GLOBAL_PLACE_TCL = $(RCC_FLOW)/rcc/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(RCC_FLOW)/rcc/post_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(RCC_FLOW)/common/pre_repair.tcl

# Repair slew and capacitance after placement to 20% inside the limits. The
# flow repairs neither after the tree nor on the global routes, and on run
# M's routed top 2,389 pins of functional nets exceeded the slew limit that
# the placement's repair had met on estimated wires, by 12% at the median
# and under 20% for 1,559 of them (runs/rcc-signoff-m.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Repair setup by sizing and threshold swaps. Buffering and cloning trials
# each waited on a full timing update of the top and stalled every repair.
export SETUP_MOVE_SEQUENCE = unbuffer,vt_swap,sizeup,swap
export RCC_PLACE_REPAIR_ITERATIONS = 2500
export RCC_SCAN_CHAINS = 4
export RCC_SCAN_FIRST = 4
export RCC_SCAN_OUT_FIRST = 16
export RCC_SCAN_EXCLUDE_CLOCKS = tck

# Drive the scan enable through buffers of 48 loads each. A single net to
# every scan flop stalled the timing-driven repair in global placement.
export RCC_SCAN_ENABLE_FANOUT = 48

# Clock tree and repair, with the spine macros' clock pins off the tree while it is built
export PRE_CTS_TCL = $(RCC_FLOW)/rcc/pre_cts.tcl
# Hang the slices on the tree after it is built, balance the clock gates and
# clock the gates of failing enables and flops later (runs/rcc-cts-m.rst,
# runs/rcc-cts-v.rst)
export RCC_CTS_SLICE_TAP ?= 1
export RCC_CTS_BALANCE ?= 1
export RCC_CTS_GATE_SKEW ?= 1
# Build the tree from BUFx12, as in the slice. The tree builder's own choice,
# BUFx24 alone, took 2,126 um2 on run A's placement for flops at 700 to
# 1,000 ps (SS), and BUFx12 took 1,153 um2 on run H's for 850 to 1,100 ps.
# The arguments replace CTS_BUF_LIST, so the list is passed here.
# -balance_levels is left out, because the tree builder ignores it (CTS-0132).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
RCC_CTS_MACRO_CLUSTER_SIZE ?=
RCC_CTS_MACRO_CLUSTER_DIAMETER ?=
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  $(if $(RCC_CTS_MACRO_CLUSTER_SIZE),-macro_clustering_size $(RCC_CTS_MACRO_CLUSTER_SIZE)) \
  $(if $(RCC_CTS_MACRO_CLUSTER_DIAMETER),-macro_clustering_max_diameter $(RCC_CTS_MACRO_CLUSTER_DIAMETER))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RCC_FLOW)/rcc/post_cts.tcl
export RCC_CTS_REPAIR_ITERATIONS = 0
export RCC_CTS_HOLD_ITERATIONS = 100
# Leave 10 ps of hold margin, since the kit's times are in ps and flat timing reads worse.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Skip the setup and hold repair after global routing, which on this netlist
# makes about ten moves a minute against failures that sizing does not close
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(RCC_FLOW)/rcc/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCC_FLOW)/rcc/post_global_route.tcl
# Stock hold repair moves after the one-pass padding on the global routes,
# none, since each move there reroutes nets
export RCC_GRT_HOLD_ITERATIONS = 0
# Size up drivers over this output slew on failing paths after global routing
export RCC_GRT_RESIZE_SLEW_PS = 150
export OR_SEED = 7

# Skip the stock metrics at each stage. Its minimum-period search over the
# top's 91,000 cells ran for over ten minutes after the clock tree, and the
# project's own stage report gives the figures.
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(RCC_FLOW)/rcc/pre_final_report.tcl
