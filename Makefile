# RCC build and sign-off

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8
OUT := build

.PHONY: all ci bench bench-slice bench-top mutants early check lock help

all: ci

include flow/flow.mk
include model/model.mk

# function checks at both levels
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/rcc_slice.toml --only lock,design,bench -j $(JOBS) --out $(OUT)/signoff/bench-rcc_slice

bench-top:
	$(SIGNOFF) run signoff/rcc.toml --only lock,design,bench -j $(JOBS) --out $(OUT)/signoff/bench-rcc

mutants:
	$(SIGNOFF) run signoff/rcc_slice.toml --only mutants -j $(JOBS) --out $(OUT)/signoff/mutants-rcc_slice
	$(SIGNOFF) run signoff/rcc.toml --only mutants -j $(JOBS) --out $(OUT)/signoff/mutants-rcc

# constraints on the placed slice and the synthesized top
early: slice-gpl top-synth
	$(SIGNOFF) run signoff/rcc_slice.toml --early $(SLICE_GPL_ODB) -j $(JOBS) --out $(OUT)/signoff/early-rcc_slice
	$(SIGNOFF) run signoff/rcc.toml --early $(TOP_SYNTH_V) -j $(JOBS) --out $(OUT)/signoff/early-rcc

# what CI runs
ci: bench early check-floorplan check-floorplan-bad
