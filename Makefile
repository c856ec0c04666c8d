# RCC build and sign-off

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8
OUT := build

.PHONY: all ci bench bench-slice bench-top mutants

all: ci

include flow/flow.mk
include model/model.mk
include tests/xcheck/xcheck.mk
include scripts/checks.mk
include tests/bench_misses/bench_misses.mk

# function checks at both levels, with coverage and mutants
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/rcc_slice.toml --only $(BENCH_CHECKS) -j $(JOBS) --out $(OUT)/signoff/bench-rcc_slice

bench-top:
	$(SIGNOFF) run signoff/rcc.toml --only $(BENCH_CHECKS) -j $(JOBS) --out $(OUT)/signoff/bench-rcc

mutants:
	$(SIGNOFF) run signoff/rcc_slice.toml --only mutants -j $(JOBS) --out $(OUT)/signoff/mutants-rcc_slice
	$(SIGNOFF) run signoff/rcc.toml --only mutants -j $(JOBS) --out $(OUT)/signoff/mutants-rcc

# what CI runs: function checks at both levels, the listed bench misses, the slice
# through global placement with its gate and floorplan check, and the early
# constraint checks
ci: bench bench-misses bench-misses-bad xcheck xcheck-bad ci-slice-gpl ci-floorplan ci-floorplan-bad ci-top-synth ci-early
