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
.PHONY: ci-function ci-flow

ci-function: bench bench-misses bench-misses-bad xcheck xcheck-bad

ci-flow: ci-slice-gpl ci-floorplan ci-floorplan-bad ci-top-synth ci-early

# Run the function checks beside the flow, each in its own make, and print
# the function log once both are done
ci:
	@mkdir -p $(OUT)
	@echo "ci: function checks in the background, log in $(OUT)/ci-function.log"
	@$(MAKE) --no-print-directory ci-function >$(OUT)/ci-function.log 2>&1 & function=$$!; \
	  $(MAKE) --no-print-directory ci-flow; flow=$$?; \
	  wait $$function; checks=$$?; \
	  cat $(OUT)/ci-function.log; \
	  echo "ci: flow exit $$flow, function checks exit $$checks"; \
	  test $$flow -eq 0 && test $$checks -eq 0
