# ----------------------------------------------------------------------
# reset.mk -- four-state reset simulation targets
# ----------------------------------------------------------------------

.PHONY: four-state four-state-bad

four-state:
	sh tests/reset/run.sh

# The patched copy leaves rpt_last without reset, so the run must fail on it.
four-state-bad:
	! sh tests/reset/run.sh --bad > build/reset_four_state_bad.log 2>&1
	grep -E '^(both|FAIL)' build/reset_four_state_bad.log
	grep -q 'rpt_last is x' build/reset_four_state_bad.log
