# ------------------------------------------------------------------
# signoff.mk -- full build, sign-off run and own checks
# ------------------------------------------------------------------

DESIGN         ?= anemone_pmi
BUILD_DIR      ?= build
OPENROAD       ?= openroad
PYTHON         ?= python3
SIGNOFF_CONFIG ?= signoff/anemone_pmi.toml
SIGNOFF_CORES  ?= 4
SIGNOFF_ARGS   ?=

SYNTH_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN)_ports.v
FINAL_GDS  ?= $(BUILD_DIR)/final/$(DESIGN).gds
FINAL_ODB  ?= $(BUILD_DIR)/final/$(DESIGN).odb
FINAL_SPEF ?= $(BUILD_DIR)/final/$(DESIGN).spef

SIGNOFF_OUT   ?= $(BUILD_DIR)/signoff_full
SIGNOFF_STEPS ?= $(BUILD_DIR)/signoff_steps

# The project's own checks, each a make target that fails on a miss
OWN_CHECKS ?= check-floorplan scan-shift four-state clock-skew slvt-share ir-sources-check

# Files that the build step makes and the checks read. The checks never
# remake them, so a failed build is not tried again by every check.
SIGNOFF_BUILT ?= $(FINAL_GDS) $(FINAL_ODB) $(FINAL_SPEF) $(BUILD_DIR)/detail_place/$(DESIGN).odb

.PHONY: signoff signoff-build signoff-run clock-skew clock-skew-bad slvt-share slvt-share-bad \
        ir-sources ir-sources-check ir-sources-check-bad own-checks-bad

# ------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------
# Every step runs, whatever the steps before it gave, and the target
# fails at the end if any step failed. Only SIGNOFF PASS passes the
# sign-off step, so an open run fails it too.
signoff:
	@rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_OUT).log
	@mkdir -p $(SIGNOFF_STEPS)
	@step() { \
	  name=$$1; shift; \
	  echo "== $$name"; \
	  if "$$@" > $(SIGNOFF_STEPS)/$$name.log 2>&1; then \
	    echo "PASS $$name" >> $(SIGNOFF_STEPS)/summary.txt; \
	  else \
	    tail -15 $(SIGNOFF_STEPS)/$$name.log; \
	    echo "FAIL $$name (log $(SIGNOFF_STEPS)/$$name.log)" >> $(SIGNOFF_STEPS)/summary.txt; \
	  fi; \
	}; \
	step build $(MAKE) --no-print-directory signoff-build; \
	step signoff $(MAKE) --no-print-directory signoff-run; \
	step views $(MAKE) --no-print-directory $(addprefix -o ,$(SIGNOFF_BUILT)) views; \
	for check in $(OWN_CHECKS); do \
	  step $$check $(MAKE) --no-print-directory $(addprefix -o ,$(SIGNOFF_BUILT)) $$check; \
	done; \
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT).log | tail -1 >> $(SIGNOFF_STEPS)/summary.txt || true; \
	echo "== summary"; \
	cat $(SIGNOFF_STEPS)/summary.txt; \
	if grep -q '^FAIL ' $(SIGNOFF_STEPS)/summary.txt; then \
	  echo "make signoff: $$(grep -c '^FAIL ' $(SIGNOFF_STEPS)/summary.txt) of $$(grep -c '^\(PASS\|FAIL\) ' $(SIGNOFF_STEPS)/summary.txt) steps failed"; \
	  exit 1; \
	fi; \
	echo "make signoff: every step passed"

# Every stage from synthesis to the GDS
signoff-build: $(FINAL_GDS) $(FINAL_ODB) $(SYNTH_NETLIST)

signoff-run:
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  -D synth=$(SYNTH_NETLIST) -D final_odb=$(FINAL_ODB) -D final_gds=$(FINAL_GDS) > $(SIGNOFF_OUT).log 2>&1; \
	  status=$$?; tail -40 $(SIGNOFF_OUT).log; test $$status -eq 0
	tail -1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'

# ------------------------------------------------------------------
# Own post-layout checks
# ------------------------------------------------------------------
# Each is seen to fail on its bad input in tests/cases, and a crash is
# no failure, so the verdict lines are required.
own-checks-bad: clock-skew-bad slvt-share-bad ir-sources-check-bad

clock-skew: $(FINAL_ODB)
	mkdir -p $(BUILD_DIR)/clock_skew
	SKEW_DB=$(FINAL_ODB) SKEW_SPEF=$(FINAL_SPEF) \
	  $(OPENROAD) -exit -no_init scripts/clock_skew.tcl > $(BUILD_DIR)/clock_skew/check.log 2>&1; \
	  status=$$?; grep -E '^(SS|FF|TT|FAIL|note|clock skew)' $(BUILD_DIR)/clock_skew/check.log; test $$status -eq 0

clock-skew-bad:
	mkdir -p $(BUILD_DIR)/clock_skew_bad
	! SKEW_NETLIST=tests/cases/clock_skew_bad/anemone_pmi_skew.v SKEW_SDC=tests/cases/clock_skew_bad/anemone_pmi_skew.sdc \
	  SKEW_SPEF= $(OPENROAD) -exit -no_init scripts/clock_skew.tcl > $(BUILD_DIR)/clock_skew_bad/check.log 2>&1
	grep -E '^(SS|FF|TT) ' $(BUILD_DIR)/clock_skew_bad/check.log
	test $$(grep -c '^.. clk     FAIL ' $(BUILD_DIR)/clock_skew_bad/check.log) -eq 3
	test $$(grep -c '^.. reg_clk PASS ' $(BUILD_DIR)/clock_skew_bad/check.log) -eq 3
	grep -q '^clock skew: [0-9]* results failed' $(BUILD_DIR)/clock_skew_bad/check.log
	! SKEW_NETLIST=tests/cases/clock_skew_bad/anemone_pmi_skew.v SKEW_SDC=tests/cases/clock_skew_bad/anemone_pmi_skew.sdc \
	  SKEW_SPEF=tests/cases/clock_skew_spef_bad/anemone_pmi_skew.spef \
	  $(OPENROAD) -exit -no_init scripts/clock_skew.tcl > $(BUILD_DIR)/clock_skew_bad/spef.log 2>&1
	grep '^FAIL parasitics: 3 SPEF nets or pins are not in ' $(BUILD_DIR)/clock_skew_bad/spef.log

slvt-share: $(FINAL_ODB)
	mkdir -p $(BUILD_DIR)/slvt_share
	SLVT_DB=$(FINAL_ODB) $(OPENROAD) -exit -no_init scripts/slvt_share.tcl > $(BUILD_DIR)/slvt_share/check.log 2>&1; \
	  status=$$?; grep -E '^(cells|PASS|FAIL|slvt share)' $(BUILD_DIR)/slvt_share/check.log; test $$status -eq 0

slvt-share-bad:
	mkdir -p $(BUILD_DIR)/slvt_share_bad
	! SLVT_NETLIST=tests/cases/slvt_share_bad/anemone_pmi_slvt.v \
	  $(OPENROAD) -exit -no_init scripts/slvt_share.tcl > $(BUILD_DIR)/slvt_share_bad/check.log 2>&1
	grep -E '^(cells|PASS|FAIL)' $(BUILD_DIR)/slvt_share_bad/check.log
	grep -q '^FAIL slvt share 30.00% (3 of 10 cells)' $(BUILD_DIR)/slvt_share_bad/check.log

# The IR feed points in the sign-off configuration must be the ones
# that the routed layout gives, because its straps move with the core.
ir-sources: $(FINAL_ODB)
	mkdir -p $(BUILD_DIR)/ir_sources
	IR_DB=$(FINAL_ODB) IR_SOURCES=$(BUILD_DIR)/ir_sources/sources.toml \
	  $(OPENROAD) -exit -no_init scripts/ir_sources.tcl > $(BUILD_DIR)/ir_sources/sources.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/ir_sources/sources.log; exit 1)

ir-sources-check: ir-sources
	$(PYTHON) scripts/ir_sources_check.py $(BUILD_DIR)/ir_sources/sources.toml $(SIGNOFF_CONFIG)

# The bad input lacks one strap of each net, checked on the placed
# layout, whose straps are the routed layout's.
ir-sources-check-bad: $(BUILD_DIR)/detail_place/$(DESIGN).odb
	mkdir -p $(BUILD_DIR)/ir_sources_bad
	IR_DB=$< IR_SOURCES=$(BUILD_DIR)/ir_sources_bad/sources.toml \
	  $(OPENROAD) -exit -no_init scripts/ir_sources.tcl > $(BUILD_DIR)/ir_sources_bad/sources.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/ir_sources_bad/sources.log; exit 1)
	! $(PYTHON) scripts/ir_sources_check.py $(BUILD_DIR)/ir_sources_bad/sources.toml \
	  tests/cases/ir_sources_bad/anemone_pmi.toml > $(BUILD_DIR)/ir_sources_bad/check.log
	cat $(BUILD_DIR)/ir_sources_bad/check.log
	test $$(grep -c '^FAIL ' $(BUILD_DIR)/ir_sources_bad/check.log) -eq 2

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# The views follow the sign-off run on the same final database, so a
# view that can't be built, or an abstract that departs from the flat
# timing, fails make signoff. The small bad inputs need no layout and
# run in CI with the other own checks.
OWN_CHECKS += views views-check-bad

own-checks-bad: register-map-bad pin-order-bad gds-check-bad
