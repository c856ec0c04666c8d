# Four-state reset check

XCHECK_RUN := sh tests/xcheck/run_xcheck.sh

.PHONY: xcheck xcheck-bad

xcheck:
	$(XCHECK_RUN) rtl pass

# The patched copy must make the check fail.
xcheck-bad:
	$(XCHECK_RUN) unreset_ready fail tests/cases/xcheck_bad/unreset_ready.patch
