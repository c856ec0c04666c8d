# Bench cases that fail on the frozen RTL

BENCH_MISSES_RUN := sh tests/bench_misses/run_bench_misses.sh

.PHONY: bench-misses bench-misses-bad bench-misses-build

bench-misses-build:
	$(BENCH_MISSES_RUN) build

# Each listed case must still fail, with its review row. spill_cold runs the
# spill run's traffic with the fills of its 100 QPs inside the measured
# rounds, and workload_95 offers both ports in every cycle at 94% hits with
# context memory answering in 30 to 80 cycles; both fall below one ACK and
# one transmit event per cycle. nak_una_latency sends a go-back-N NAK at
# snd_una of a cached QP with 5 to 20 messages outstanding, beyond the 11
# cycles of requirement 4, and hot_qp_four_half runs four hot QPs whose
# lines share a bank half, below 1,990 transmit events in 2,000 cycles.
BENCH_MISSES := spill_cold:L15 workload_95:L14 nak_una_latency:P1 hot_qp_four_half:T6

bench-misses: bench-misses-build
	@$(if $(BENCH_MISSES),$(foreach miss,$(BENCH_MISSES),$(BENCH_MISSES_RUN) run $(subst :, ,$(miss)) && ) true,\
	  echo "bench-misses: no bench case is listed as a miss")

# A case that passes must be reported as out of the listing.
bench-misses-bad: bench-misses-build
	@$(BENCH_MISSES_RUN) run apb_credits L19 >build/bench-misses/bad.log 2>&1; \
	  $(call expect_failure,build/bench-misses/bad.log,'^BENCH PASS' 'passes. listing out of date')
