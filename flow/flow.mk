# ------------------------------------------------------------------
# flow.mk -- make rules for synthesis through placement
# ------------------------------------------------------------------

DESIGN      := anemone_pmi
BUILD_DIR   ?= build
DESIGN_JSON ?= design.json
YOSYS       ?= yosys
OPENROAD    ?= openroad
PYTHON_EXE  ?= /opt/eda/bin/python3
export BUILD_DIR DESIGN_JSON

# Every stage runs on THREADS threads (settings.tcl), and Yosys's own
# pool would otherwise take the machine's core count
export THREADS
export YOSYS_MAX_THREADS := $(THREADS)

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR := /tmp

FLOW_RTL    := $(shell python3 -c 'import json, os, sys; path = sys.argv[1]; \
                 print(" ".join(os.path.join(os.path.dirname(path), f) for f in json.load(open(path))["files"]))' \
                 $(DESIGN_JSON))
FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/$(DESIGN)_func.sdc
BACK_END    := flow/backend_settings.tcl

# Peak resident memory and run time of a stage, from /usr/bin/time -v
define stage_usage
	awk -F': ' '/Maximum resident set size/ {printf "%-28s %.1f GB\n", "peak_memory", $$2 / 1048576} \
	  /Elapsed \(wall clock\)/ {printf "%-28s %s\n", "run_time", $$2}' $(1)
endef

# Each stage restarts from the checkpoint of the one before it. A stage
# that is killed still leaves its peak memory in its .time file.
define run_openroad
	mkdir -p $(@D)
	$(2) /usr/bin/time -v -o $(@D)/$(notdir $(basename $(1))).time \
	  $(OPENROAD) -exit -no_init $(1) > $(@D)/$(notdir $(basename $(1))).log 2>&1 \
	  || (tail -30 $(@D)/$(notdir $(basename $(1))).log; $(call stage_usage,$(@D)/$(notdir $(basename $(1))).time); exit 1)
	$(call stage_usage,$(@D)/$(notdir $(basename $(1))).time) >> $(@D)/report.txt
endef

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# A stage is redone when the content of its sources changes, not their
# dates, because a new checkout gives every file a new date while the
# build folder under /var/cache is kept.
STAMPS := $(BUILD_DIR)/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(DESIGN_JSON) $(FLOW_RTL) flow/synth.tcl flow/settings.tcl))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,scan,flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,place,flow/place.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,stitch,flow/stitch.tcl scripts/scan_check.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,detail_place,flow/detail_place.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,repair,flow/repair.tcl $(FLOW_COMMON)))

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
$(BUILD_DIR)/synth/$(DESIGN).v: $(STAMPS)/synth.sha
	mkdir -p $(@D)
	/usr/bin/time -v -o $(@D)/synth.time $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 \
	  || (tail -30 $(@D)/synth.log; exit 1)
	$(call stage_usage,$(@D)/synth.time) > $(@D)/report.txt
	cat $(@D)/cells_by_unit.txt $(@D)/report.txt

# The sign-off comparisons read the netlist with the RTL's bus ports
$(BUILD_DIR)/synth/$(DESIGN)_ports.v: $(BUILD_DIR)/synth/$(DESIGN).v flow/bus_ports.py
	python3 flow/bus_ports.py $< --top $(DESIGN) --out $@

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(BUILD_DIR)/synth/$(DESIGN).v $(STAMPS)/floorplan.sha
	$(call run_openroad,flow/floorplan.tcl)

$(BUILD_DIR)/pdn/$(DESIGN).odb: $(BUILD_DIR)/floorplan/$(DESIGN).odb $(STAMPS)/pdn.sha
	$(call run_openroad,flow/pdn.tcl)

$(BUILD_DIR)/scan/$(DESIGN).odb: $(BUILD_DIR)/pdn/$(DESIGN).odb $(STAMPS)/scan.sha
	$(call run_openroad,flow/scan.tcl)

$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/scan/$(DESIGN).odb $(STAMPS)/place.sha
	$(call run_openroad,flow/place.tcl)

# Chains are stitched by location once the cells are placed
$(BUILD_DIR)/stitch/$(DESIGN).odb: $(BUILD_DIR)/place/$(DESIGN).odb $(STAMPS)/stitch.sha
	$(call run_openroad,flow/stitch.tcl)

$(BUILD_DIR)/detail_place/$(DESIGN).odb: $(BUILD_DIR)/stitch/$(DESIGN).odb $(STAMPS)/detail_place.sha
	$(call run_openroad,flow/detail_place.tcl)

# Setup repair is a stage of its own, outside the CI part of the flow,
# because it takes far longer than placement at this size.
$(BUILD_DIR)/repair/$(DESIGN).odb: $(BUILD_DIR)/detail_place/$(DESIGN).odb $(STAMPS)/repair.sha
	$(call run_openroad,flow/repair.tcl)

$(BUILD_DIR)/detail_place/$(DESIGN).png: $(BUILD_DIR)/detail_place/$(DESIGN).odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(basename $<).def $@ > $(@D)/layout_image.log 2>&1 \
	  || (tail -30 $(@D)/layout_image.log; exit 1)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
.PHONY: synth floorplan pdn scan place stitch detail_place repair layout_image flow-place check-floorplan \
        check-floorplan-bad scan-shift scan-shift-bad scan-check-bad clean-flow

synth:        $(BUILD_DIR)/synth/$(DESIGN).v
floorplan:    $(BUILD_DIR)/floorplan/$(DESIGN).odb
pdn:          $(BUILD_DIR)/pdn/$(DESIGN).odb
scan:         $(BUILD_DIR)/scan/$(DESIGN).odb
place:        $(BUILD_DIR)/place/$(DESIGN).odb
stitch:       $(BUILD_DIR)/stitch/$(DESIGN).odb
detail_place: $(BUILD_DIR)/detail_place/$(DESIGN).odb
repair:       $(BUILD_DIR)/repair/$(DESIGN).odb
layout_image: $(BUILD_DIR)/detail_place/$(DESIGN).png

# The CI part of the flow: through placement, then the floorplan check
flow-place: detail_place layout_image check-floorplan

check-floorplan: $(BUILD_DIR)/detail_place/$(DESIGN).odb
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	tclsh scripts/scan_check.tcl $(BUILD_DIR)/stitch/scan_chains.txt $(BUILD_DIR)/stitch/scan_flops.txt

# The check must run on a floorplan that breaks its rules and reject it.
# A crash is no rejection, so the verdict line is required.
check-floorplan-bad:
	mkdir -p $(BUILD_DIR)/check_floorplan_bad
	! CHECK_DEF=tests/cases/floorplan_bad/$(DESIGN).def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_bad/check.log 2>&1
	grep -E '^(FAIL|PASS) ' $(BUILD_DIR)/check_floorplan_bad/check.log
	grep -q 'floorplan check: [0-9]* rules failed' $(BUILD_DIR)/check_floorplan_bad/check.log

# The chain rules on chain lists that break them
scan-check-bad:
	bash tests/scan/check_cases.sh

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/scan \
	  $(BUILD_DIR)/place $(BUILD_DIR)/stitch $(BUILD_DIR)/detail_place

# ------------------------------------------------------------------
# Clock tree, routing and hand-off
# ------------------------------------------------------------------
# The stage that the clock tree starts from
CTS_INPUT      ?= detail_place
export CTS_INPUT

FINAL          := $(BUILD_DIR)/final/$(DESIGN)
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock_tree.tcl $(FLOW_COMMON) $(BACK_END)))
$(eval $(call content_stamp,global_route,flow/global_route.tcl flow/routing.tcl flow/clock_tree.tcl $(FLOW_COMMON) $(BACK_END)))
$(eval $(call content_stamp,detail_route,flow/detail_route.tcl flow/routing.tcl flow/parasitics.tcl $(FLOW_COMMON) $(BACK_END)))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/parasitics.tcl $(FLOW_COMMON) $(BACK_END)))
$(eval $(call content_stamp,eco_route,flow/eco_route.tcl flow/routing.tcl flow/parasitics.tcl $(FLOW_COMMON) $(BACK_END)))
$(eval $(call content_stamp,eco_vt,flow/eco_vt.tcl flow/vt_check.tcl flow/flavors.tcl flow/parasitics.tcl $(FLOW_COMMON) $(BACK_END)))
$(eval $(call content_stamp,names,flow/names.tcl flow/parasitics.tcl flow/settings.tcl))
$(eval $(call content_stamp,final,flow/finish.tcl flow/flavors.tcl flow/parasitics.tcl $(FLOW_COMMON) $(BACK_END)))
$(eval $(call content_stamp,gds,flow/stream_gds.py))

$(BUILD_DIR)/cts/$(DESIGN).odb: $(BUILD_DIR)/$(CTS_INPUT)/$(DESIGN).odb $(STAMPS)/cts.sha
	$(call run_openroad,flow/cts.tcl)

$(BUILD_DIR)/global_route/$(DESIGN).odb: $(BUILD_DIR)/cts/$(DESIGN).odb $(STAMPS)/global_route.sha
	$(call run_openroad,flow/global_route.tcl)

# The detailed router frees each worker's grid, but under the C
# library's allocator that memory stays with the process: 41 GB at a
# fifth of the first iteration. With jemalloc the same point takes
# 10 GB (Debian package libjemalloc2).
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

$(BUILD_DIR)/detail_route/$(DESIGN).odb: $(BUILD_DIR)/global_route/$(DESIGN).odb $(STAMPS)/detail_route.sha
	@test -f $(JEMALLOC) || (echo "$(JEMALLOC) is missing: apt-get install libjemalloc2"; exit 1)
	$(call run_openroad,flow/detail_route.tcl,LD_PRELOAD=$(JEMALLOC))

# Repair on the routed parasitics, then the detailed router in a
# process of its own on the nets that the repair changed
$(BUILD_DIR)/eco/$(DESIGN).odb: $(BUILD_DIR)/detail_route/$(DESIGN).odb $(STAMPS)/eco.sha
	$(call run_openroad,flow/eco.tcl)

$(BUILD_DIR)/eco_route/$(DESIGN).odb: $(BUILD_DIR)/eco/$(DESIGN).odb $(STAMPS)/eco_route.sha
	@test -f $(JEMALLOC) || (echo "$(JEMALLOC) is missing: apt-get install libjemalloc2"; exit 1)
	$(call run_openroad,flow/eco_route.tcl,LD_PRELOAD=$(JEMALLOC))

# Threshold swaps for the last misses, on the routed wires (no route)
$(BUILD_DIR)/eco_vt/$(DESIGN).odb: $(BUILD_DIR)/eco_route/$(DESIGN).odb $(STAMPS)/eco_vt.sha
	$(call run_openroad,flow/eco_vt.tcl)

# The threshold-swap stage's own check, on the placed database: a swap
# alone passes, a moved and a resized cell fail
.PHONY: eco-vt-check-bad
eco-vt-check-bad: $(BUILD_DIR)/detail_place/$(DESIGN).odb
	mkdir -p $(BUILD_DIR)/eco_vt_check_bad
	VT_DB=$< $(OPENROAD) -exit -no_init scripts/vt_check_bad.tcl > $(BUILD_DIR)/eco_vt_check_bad/check.log 2>&1; \
	  status=$$?; grep -E '^(vt check|FAIL)' $(BUILD_DIR)/eco_vt_check_bad/check.log; test $$status -eq 0
	grep -q '^vt check: the moved and the resized instance both fail, as they must' $(BUILD_DIR)/eco_vt_check_bad/check.log

$(BUILD_DIR)/names/$(DESIGN).odb: $(BUILD_DIR)/eco_vt/$(DESIGN).odb $(STAMPS)/names.sha
	$(call run_openroad,flow/names.tcl)

$(FINAL).odb: $(BUILD_DIR)/names/$(DESIGN).odb $(STAMPS)/final.sha
	$(call run_openroad,flow/finish.tcl)

# The SRAMs have no layout in the kit and stay black boxes
$(FINAL).gds: $(FINAL).odb $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/stream_gds.py --def $(FINAL).def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(STREAM_LEFS)) \
	  $(addprefix --gds ,$(STREAM_GDS)) --black-box 'fakeram*' --out $@ \
	  > $(@D)/stream_gds.log 2>&1 || (tail -30 $(@D)/stream_gds.log; exit 1)

# ------------------------------------------------------------------
# Scan chains of the final netlist
# ------------------------------------------------------------------
# The chain file is traced through the final netlist, from each scan
# input through buffers, inverters and flops to the scan output, and
# held to the stitch stage's chains. A trace that breaks a rule writes
# no file.
SCAN_CHAINS := $(BUILD_DIR)/final/scan_chains.txt

$(SCAN_CHAINS): $(FINAL).odb $(BUILD_DIR)/stitch/$(DESIGN).odb scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py --netlist $(FINAL).v --intended $(BUILD_DIR)/stitch/scan_chains.txt \
	  --flops $(BUILD_DIR)/stitch/scan_flops.txt --out $@ > $(@D)/scan_chains.log 2>&1; \
	  status=$$?; cat $(@D)/scan_chains.log; test $$status -eq 0

# Scan shift through every chain of the final netlist with that file
scan-shift: $(SCAN_CHAINS)
	$(PYTHON) tests/scan/scan_shift.py --threads $(THREADS) --netlist $(FINAL).v --chains $(SCAN_CHAINS)

# The same trace and shift on the stitched netlist with one flop of
# chain 7 bypassed, which both must reject. It needs no final database.
scan-shift-bad: $(BUILD_DIR)/stitch/$(DESIGN).odb
	! $(PYTHON) tests/scan/scan_shift.py --threads $(THREADS) --netlist $(BUILD_DIR)/stitch/$(DESIGN).v \
	  --chains $(BUILD_DIR)/stitch/scan_chains.txt --break-file tests/cases/scan_shift_bad/break.txt \
	  --work $(BUILD_DIR)/scan_shift_bad > $(BUILD_DIR)/scan_shift_bad.log 2>&1
	grep -E '^(PASS|FAIL|     chain 7|ERROR|chain  7|scan (trace|shift))' $(BUILD_DIR)/scan_shift_bad.log
	test $$(grep -c '^FAIL ' $(BUILD_DIR)/scan_shift_bad.log) -eq 1
	grep -q '^     chain 7: after .* 2 scan loads on net ' $(BUILD_DIR)/scan_shift_bad.log
	grep -q '^scan trace: 1 rules failed$$' $(BUILD_DIR)/scan_shift_bad.log
	grep -q '^scan shift: 15 passed, 1 failed$$' $(BUILD_DIR)/scan_shift_bad.log

.PHONY: cts global_route detail_route eco eco_route eco_vt names final views clean-back-end

cts:          $(BUILD_DIR)/cts/$(DESIGN).odb
global_route: $(BUILD_DIR)/global_route/$(DESIGN).odb
detail_route: $(BUILD_DIR)/detail_route/$(DESIGN).odb
eco:          $(BUILD_DIR)/eco/$(DESIGN).odb
eco_route:    $(BUILD_DIR)/eco_route/$(DESIGN).odb
eco_vt:       $(BUILD_DIR)/eco_vt/$(DESIGN).odb
final:        $(FINAL).odb $(SCAN_CHAINS)

clean-back-end:
	rm -rf $(BUILD_DIR)/cts $(BUILD_DIR)/global_route $(BUILD_DIR)/detail_route $(BUILD_DIR)/eco \
	  $(BUILD_DIR)/eco_route $(BUILD_DIR)/eco_vt $(BUILD_DIR)/names $(BUILD_DIR)/final

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# Every view is built from the final database into one folder, and
# the Liberty abstract is checked against the flat routed timing.
VIEWS         := $(BUILD_DIR)/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner)_max.lib $(VIEWS)/$(DESIGN)_$(corner)_min.lib)
VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEWS_SDC     := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEWS_FILES   := $(VIEWS)/gds_check.log $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt $(VIEWS_LIBS) \
                 $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
                 $(VIEWS)/$(DESIGN)_registers.txt $(VIEWS)/$(DESIGN)_scan_chains.txt
STA           ?= sta

$(eval $(call content_stamp,views,flow/timing_model.tcl flow/views_sdc.tcl flow/pin_order.tcl \
  scripts/views_paths.tcl flow/settings.tcl $(BACK_END) constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc))

$(VIEWS)/gds_check.log: $(FINAL).gds $(FINAL).def flow/gds_check.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_check.py --gds $< --def $(FINAL).def --top $(DESIGN) --black-box 'fakeram*' \
	  > $@.new 2>&1 || (cat $@.new; exit 1)
	mv $@.new $@

# A hard link keeps the final file's date, so the check comes first as
# an order-only prerequisite rather than as a newer one.
$(VIEWS)/$(DESIGN).gds: $(FINAL).gds | $(VIEWS)/gds_check.log
	ln -f $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt &: $(FINAL).odb $(STAMPS)/views.sha
	mkdir -p $(VIEWS)
	VIEWS_FINAL=$(FINAL) VIEWS_DIR=$(VIEWS) $(OPENROAD) -exit -no_init flow/pin_order.tcl > $(VIEWS)/pin_order.log 2>&1 \
	  || (tail -30 $(VIEWS)/pin_order.log; exit 1)

# One session a corner, which also writes the flat figures of the check
$(VIEWS)/check/$(DESIGN)_%_model.lib $(VIEWS)/check/flat_%.txt $(VIEWS)/check/second_load_%.txt: \
  $(FINAL).odb $(FINAL).spef $(STAMPS)/views.sha
	mkdir -p $(VIEWS)/check
	VIEWS_CORNER=$* VIEWS_FINAL=$(FINAL) VIEWS_DIR=$(VIEWS) $(OPENROAD) -exit -no_init flow/timing_model.tcl \
	  > $(VIEWS)/timing_model_$*.log 2>&1 || (tail -30 $(VIEWS)/timing_model_$*.log; exit 1)

$(VIEWS)/$(DESIGN)_%.sdc $(VIEWS)/check/interfaces_%.txt: $(FINAL).odb $(FINAL).spef $(STAMPS)/views.sha
	mkdir -p $(VIEWS)/check
	VIEWS_MODE=$* VIEWS_FINAL=$(FINAL) VIEWS_DIR=$(VIEWS) $(OPENROAD) -exit -no_init flow/views_sdc.tcl \
	  > $(VIEWS)/views_sdc_$*.log 2>&1 || (tail -30 $(VIEWS)/views_sdc_$*.log; exit 1)

# The max view is the model, and the min view takes each output's
# earliest path from the flat figures
$(VIEWS)/$(DESIGN)_%_max.lib $(VIEWS)/$(DESIGN)_%_min.lib: $(VIEWS)/check/$(DESIGN)_%_model.lib \
  $(VIEWS)/check/flat_%.txt flow/abstract_views.py
	$(PYTHON) flow/abstract_views.py --model $< --flat $(VIEWS)/check/flat_$*.txt \
	  --max $(VIEWS)/$(DESIGN)_$*_max.lib --min $(VIEWS)/$(DESIGN)_$*_min.lib

# The platform's extraction rules hold one process corner, so the one
# routed extraction serves every corner under that corner's name
$(VIEWS)/$(DESIGN)_%.spef: $(FINAL).spef
	mkdir -p $(@D)
	ln -f $< $@

$(VIEWS)/%.v: $(BUILD_DIR)/final/%.v
	mkdir -p $(@D)
	ln -f $< $@

$(VIEWS)/$(DESIGN)_scan_chains.txt: $(SCAN_CHAINS)
	mkdir -p $(@D)
	ln -f $< $@

$(VIEWS)/$(DESIGN)_registers.txt: doc/interface.rst rtl/$(DESIGN)_regs.sv flow/register_map.py
	mkdir -p $(@D)
	$(PYTHON) flow/register_map.py --interface doc/interface.rst --rtl rtl/$(DESIGN)_regs.sv --out $@.new
	mv $@.new $@

# Make takes the final netlists and the model sessions' files for
# intermediates and deleted them after a run, so they are kept.
VIEWS_KEPT := $(FINAL).v $(FINAL)_physical.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/check/$(DESIGN)_$(corner)_model.lib \
                $(VIEWS)/check/flat_$(corner).txt $(VIEWS)/check/second_load_$(corner).txt)
.SECONDARY: $(VIEWS_KEPT)

.PHONY: views views-check views-bad views-check-bad register-map-bad pin-order-bad gds-check-bad

views: $(VIEWS_FILES) views-check

# Each corner's abstract, timed alone in sta, against the flat figures.
# A crash is no pass, so the verdict line is required.
views-check: $(VIEWS_LIBS) $(filter $(VIEWS)/check/%,$(VIEWS_KEPT))
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_ABSTRACT=$(VIEWS)/$(DESIGN)_$${corner}_max.lib \
	    VIEWS_ABSTRACT_MIN=$(VIEWS)/$(DESIGN)_$${corner}_min.lib VIEWS_FLAT=$(VIEWS)/check/flat_$$corner.txt \
	    VIEWS_FLAT_LOAD=$(VIEWS)/check/second_load_$$corner.txt \
	    VIEWS_WORK=$(VIEWS)/check $(STA) -no_init -no_splash -exit scripts/views_check.tcl \
	    > $(VIEWS)/check/check_$$corner.log 2>&1; \
	  grep -E "^($$corner|views check)" $(VIEWS)/check/check_$$corner.log; \
	  grep -q "^views check $$corner: \([0-9]*\) of \1 figures" $(VIEWS)/check/check_$$corner.log || status=1; \
	done; \
	test $$status -eq 0

# The max view of the slow corner with three planted faults, which the
# check must find at both loads, and nothing else
views-check-bad: $(VIEWS)/$(DESIGN)_slow_max.lib $(VIEWS)/$(DESIGN)_slow_min.lib $(VIEWS)/check/flat_slow.txt
	mkdir -p $(VIEWS)/check_bad
	$(PYTHON) tests/cases/views_bad/plant_faults.py --faults tests/cases/views_bad/faults.txt --lib $< \
	  --out $(VIEWS)/check_bad/$(DESIGN)_slow_max.lib
	! VIEWS_CORNER=slow VIEWS_ABSTRACT=$(VIEWS)/check_bad/$(DESIGN)_slow_max.lib \
	  VIEWS_ABSTRACT_MIN=$(VIEWS)/$(DESIGN)_slow_min.lib VIEWS_FLAT=$(VIEWS)/check/flat_slow.txt \
	  VIEWS_FLAT_LOAD=$(VIEWS)/check/second_load_slow.txt \
	  VIEWS_WORK=$(VIEWS)/check_bad $(STA) -no_init -no_splash -exit scripts/views_check.tcl \
	  > $(VIEWS)/check_bad/check.log 2>&1
	grep -E 'FAIL|^views check' $(VIEWS)/check_bad/check.log
	test $$(grep -c ' FAIL' $(VIEWS)/check_bad/check.log) -eq 4
	grep -q '^slow *est_data\[0\] *setup *rise .* FAIL' $(VIEWS)/check_bad/check.log
	grep -q '^slow *clk *insertion_max *rise .* FAIL' $(VIEWS)/check_bad/check.log
	grep -q '^slow *rpt_valid *output_max *fall .* FAIL' $(VIEWS)/check_bad/check.log
	grep -q '^slow *rpt_valid *output_max_12.0 *fall .* FAIL' $(VIEWS)/check_bad/check.log

# The other view checks on small inputs that break their rules
views-bad: views-check-bad register-map-bad pin-order-bad gds-check-bad

register-map-bad:
	mkdir -p $(VIEWS)/check_bad
	! $(PYTHON) flow/register_map.py --interface tests/cases/views_bad/interface.rst --rtl rtl/$(DESIGN)_regs.sv \
	  --out $(VIEWS)/check_bad/registers.txt > $(VIEWS)/check_bad/registers.log
	cat $(VIEWS)/check_bad/registers.log
	test $$(grep -c '^FAIL ' $(VIEWS)/check_bad/registers.log) -eq 4

pin-order-bad:
	mkdir -p $(VIEWS)/check_bad
	! VIEWS_DEF=tests/cases/views_bad/pins.def VIEWS_DIR=$(VIEWS)/check_bad $(OPENROAD) -exit -no_init flow/pin_order.tcl \
	  > $(VIEWS)/check_bad/pin_order.log 2>&1
	grep -E '^(FAIL|pin order)' $(VIEWS)/check_bad/pin_order.log
	test $$(grep -c '^FAIL ' $(VIEWS)/check_bad/pin_order.log) -eq 4

gds-check-bad:
	mkdir -p $(VIEWS)/check_bad
	$(PYTHON_EXE) tests/cases/views_bad/gds_bad.py $(VIEWS)/check_bad/$(DESIGN).gds
	! $(PYTHON_EXE) flow/gds_check.py --gds $(VIEWS)/check_bad/$(DESIGN).gds --def tests/cases/views_bad/gds.def \
	  --top $(DESIGN) --black-box 'fakeram*' > $(VIEWS)/check_bad/gds_check.log 2>&1
	cat $(VIEWS)/check_bad/gds_check.log
	grep -q '^FAIL outline' $(VIEWS)/check_bad/gds_check.log
	grep -q '^FAIL BUFx2_ASAP7_75t_R: 1 instances' $(VIEWS)/check_bad/gds_check.log
	grep -q '^FAIL FILLER_ASAP7_75t_R: 0 instances' $(VIEWS)/check_bad/gds_check.log
	test $$(grep -c '^FAIL nothing on' $(VIEWS)/check_bad/gds_check.log) -eq 12
