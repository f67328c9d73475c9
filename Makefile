# ----------------------------------------------------------------------
# Makefile -- model, cases, tests, flow and sign-off of Anemone-PMI
# ----------------------------------------------------------------------

PYTHON  ?= python3
LANES   ?= 4
THREADS ?= 8
CONFIG  := signoff/anemone_pmi.toml

.PHONY: ci model-test cases cases-check unit unit-bad function formal formal-bad mutants rtl-freeze rtl-freeze-bad early check-floorplan signoff model

# ----------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/generate_cases.py --lanes $(LANES) --out tests/cases

# The committed cases must equal what the generator writes today.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/generate_cases.py --lanes $(LANES) --out build/cases
	diff -r -x 'unit_*' -x '*_bad' -x scan_check tests/cases build/cases > build/cases.diff || (head -20 build/cases.diff; exit 1)

# ----------------------------------------------------------------------
# Unit and top-level simulation
# ----------------------------------------------------------------------

unit:
	for test in tests/unit/*/run.sh; do bash $$test || exit 1; done

# The projection unit test on a design whose lane pair is read outside
# the tag pipeline, which must fail on the lane pair
unit-bad:
	bash tests/unit/proj/lane_pair_bad.sh

function:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_function

# Property proofs of single units, and the same proof with a claim one
# bit too strong, which must fail
formal:
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/qport_magnitude_bound qport_magnitude.sby bound

formal-bad:
	! (cd tests/formal && sby -f -d $(CURDIR)/build/formal/qport_magnitude_wide qport_magnitude.sby wide) \
	  > build/formal_wide.log 2>&1
	grep -q 'returned FAIL' build/formal_wide.log

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff_mutants

# RTL freeze: every source as listed at freeze, and a list that
# differs from the sources in three ways, which must fail on each
rtl-freeze:
	$(PYTHON) scripts/rtl_freeze.py check rtl/freeze.sha256

rtl-freeze-bad:
	mkdir -p build
	! $(PYTHON) scripts/rtl_freeze.py check tests/cases/rtl_freeze_bad/freeze.sha256 > build/rtl_freeze_bad.log
	cat build/rtl_freeze_bad.log
	test $$(grep -c '^FAIL ' build/rtl_freeze_bad.log) -eq 3
	grep -q '^rtl freeze: 3 differences$$' build/rtl_freeze_bad.log

# ----------------------------------------------------------------------
# Own checks and flow
# ----------------------------------------------------------------------

include tests/reset/reset.mk
-include flow/flow.mk
include flow/signoff.mk
