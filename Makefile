# Splitter build: synthesis and the layout flow through placement, with checks

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := splitter
THREADS := 8
LANES ?= 2
export THREADS

# Speed grade: standard (1.475 GHz core clock, the default) or fast (1.6 GHz). The SDC takes the periods
# from GRADE, and each grade builds in a folder of its own: build/ for standard, build/fast/ for fast.
GRADE ?= standard
ifeq ($(filter $(GRADE),standard fast),)
$(error GRADE is standard or fast, not $(GRADE))
endif
export GRADE
GRADE_BUILD := build$(if $(filter fast,$(GRADE)),/fast)
GRADE_SUFFIX := $(if $(filter fast,$(GRADE)),_fast)
# Settings that only one grade has, sourced after flow/settings.tcl and flow/settings_backend.tcl
# and, for the fast grade, the standard grade's pins (flow/pins_standard.tcl)
GRADE_SETTINGS := $(wildcard flow/grade_$(GRADE).tcl) $(if $(filter fast,$(GRADE)),flow/pins_standard.tcl)

BUILD := $(GRADE_BUILD)/flow
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM

# RTL from design.json; RTL_FILES on the command line overrides it. Models of macros and kit cells stay out of synthesis.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_FILES := $(filter-out rtl/memories/%,$(RTL_FILES))

# Slow-corner Liberty: LVT first, since the first Vt gives the flops and clock cells; memories last
VT_ORDER := LVT RVT SLVT
SS_LIBS := $(foreach vt,$(VT_ORDER), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MEMORIES := fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64
MEMORY_LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MEMORIES)))
MEMORY_LEFS := $(addprefix $(PLATFORM)/lef/,$(addsuffix .lef,$(MEMORIES)))
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

export PLATFORM TOP BUILD REPORTS
export LIBERTY_FILES := $(SS_LIBS) $(MEMORY_LIBS)
export LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)

.PHONY: signoff_base check_pin_places check_grade_lef grade_design check_grade_design signoff_fast_quick all synth floorplan scan place place_global report picture flow early signoff_quick signoff eco_check check_floorplan check_floorplan_bad ci clean FORCE
all: flow

# Content stamps: a stage reruns only when the content of its inputs or settings changes
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | sed 's/ .*//'; echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
# SYNTH_KEEP_HIERARCHY (empty by default) names modules that synthesis keeps whole
SYNTH_KEEP_HIERARCHY ?=
export SYNTH_KEEP_HIERARCHY
$(STAMPS)/synth.sum: STAGE_SETTINGS = LANES=$(LANES) TOP=$(TOP) GRADE=$(GRADE) LIBS=$(LIBERTY_FILES) KEEP=$(SYNTH_KEEP_HIERARCHY)
$(STAMPS)/synth.sum: $(SYNTH_FILES) design.json tools/synth.tcl constraints/func.sdc
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(SYNTHESIZE) $@ $(REPORTS) constraints/func.sdc $(TOP) "$(LIBERTY_FILES)" "$(SYNTH_FILES)" "LANES=$(LANES)" > $(LOGS)/1_synth.log
	@grep -E "^ *(cells|Cells|area|Area)" $(REPORTS)/synth_results.txt || true
synth: $(BUILD)/1_synth.v

# Floorplan: outline, macros, pins, taps and grid
$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/load.tcl flow/settings.tcl $(GRADE_SETTINGS) flow/scan_cells.tcl constraints/func.sdc
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(LAYOUT) $(LAYOUT_LOG) $(LOGS)/2_1_floorplan.log flow/floorplan.tcl > /dev/null
floorplan: $(BUILD)/2_1_floorplan.odb

# Scan swap after the floorplan
$(STAMPS)/scan.sum: $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl flow/scan_cells.tcl flow/load.tcl
$(BUILD)/2_floorplan.odb: $(STAMPS)/scan.sum
	$(LAYOUT) $(LAYOUT_LOG) $(LOGS)/2_2_scan_swap.log flow/scan_swap.tcl > /dev/null
scan: $(BUILD)/2_floorplan.odb

# Placement: global (timing-driven, with repair), then detailed
$(STAMPS)/place_global.sum: $(BUILD)/2_floorplan.odb flow/place_global.tcl flow/load.tcl flow/settings.tcl $(GRADE_SETTINGS) constraints/func.sdc
$(BUILD)/3_place_global.odb: $(STAMPS)/place_global.sum
	$(LAYOUT) $(LAYOUT_LOG) $(LOGS)/3_1_place_global.log flow/place_global.tcl > /dev/null
place_global: $(BUILD)/3_place_global.odb

$(STAMPS)/place.sum: $(BUILD)/3_place_global.odb flow/place_detail.tcl flow/load.tcl flow/settings.tcl $(GRADE_SETTINGS) constraints/func.sdc
$(BUILD)/3_place.odb: $(STAMPS)/place.sum
	$(LAYOUT) $(LAYOUT_LOG) $(LOGS)/3_2_place_detail.log flow/place_detail.tcl > /dev/null
place: $(BUILD)/3_place.odb

# Placed timing at the slow corner
$(STAMPS)/report.sum: $(BUILD)/3_place.odb flow/report_timing.tcl flow/load.tcl constraints/func.sdc
$(REPORTS)/3_place_timing.txt: $(STAMPS)/report.sum
	$(LAYOUT) $(LAYOUT_LOG) $(LOGS)/3_3_report.log flow/report_timing.tcl > /dev/null
	@cat $@
report: $(REPORTS)/3_place_timing.txt

flow: report

# Picture of the placed layout
$(REPORTS)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl
	DEF_FILE=$(BUILD)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/3_4_picture.log 2>&1
picture: $(REPORTS)/3_place.png

# Checks
SIGNOFF_CONFIG := signoff/splitter$(GRADE_SUFFIX).toml

check_floorplan: $(BUILD)/3_place.odb
	scripts/check_floorplan flow/settings.tcl $(BUILD)/3_place.def $(LEF_FILES) | tee $(REPORTS)/check_floorplan.txt

# The check must fail on the bad case, with each expected finding
check_floorplan_bad:
	@mkdir -p $(REPORTS)
	@if scripts/check_floorplan flow/settings.tcl tests/cases/floorplan_bad/bad.def $(LEF_FILES) > $(REPORTS)/check_floorplan_bad.txt; then \
	  echo "the floorplan check passed a bad layout"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(REPORTS)/check_floorplan_bad.txt || { echo "not reported: $$line"; exit 1; }; done < tests/cases/floorplan_bad/expected.txt
	@echo "floorplan check fails on tests/cases/floorplan_bad as expected"


signoff_quick:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# The faster grade's design file: design.json with the clock periods of its limits
build/fast/design.json: design.json signoff/splitter_fast.limits.toml scripts/grade_design
	@mkdir -p $(@D)
	scripts/grade_design signoff/splitter_fast.limits.toml design.json $@
grade_design: build/fast/design.json

# The generator must give design.json itself from the 1.475 GHz grade's limits, and fail on limits without clocks
check_grade_design:
	@mkdir -p build/grade_design
	scripts/grade_design signoff/splitter.limits.toml design.json build/grade_design/standard.json
	@python3 -c 'import json,sys; sys.exit(json.load(open("design.json")) != json.load(open("build/grade_design/standard.json")))' \
	  || { echo "FAIL design.json differs from its periods in signoff/splitter.limits.toml"; exit 1; }
	@if scripts/grade_design tests/cases/grade_design_bad/no_clocks.limits.toml design.json build/grade_design/bad.json \
	    > build/grade_design/bad.txt 2>&1; then echo "the generator passed limits without clocks"; exit 1; fi
	@grep -qF "gives no functional period for clk_core" build/grade_design/bad.txt || { echo "not reported: no period"; exit 1; }
	@echo "PASS design.json has the 1.475 GHz grade's periods, and the generator fails on limits without clocks"

# The fast grade's pins are the standard grade's: flow/pins_standard.tcl must be what the standard grade's
# floorplan gives, and must fail against a copy with one pin moved
check_pin_places: build/flow/2_1_floorplan.odb
	scripts/pin_places --check build/flow/2_1_floorplan.def flow/pins_standard.tcl
	@if scripts/pin_places --check build/flow/2_1_floorplan.def tests/cases/pin_places_bad/pins.tcl > /dev/null 2>&1; then \
	  echo "the pin check passed a moved pin"; exit 1; fi
	@echo "pin check fails on tests/cases/pin_places_bad as expected"

# The fast grade's abstract must equal the standard grade's, the tool's first line aside
check_grade_lef: $(GRADE_BUILD)/backend/views/splitter.lef build/backend/views/splitter.lef
	@cmp -s <(tail -n +2 build/backend/views/splitter.lef) <(tail -n +2 $(GRADE_BUILD)/backend/views/splitter.lef) \
	  || { echo "FAIL $(GRADE_BUILD)/backend/views/splitter.lef differs from build/backend/views/splitter.lef"; exit 1; }
	@echo "PASS $(GRADE_BUILD)/backend/views/splitter.lef equals build/backend/views/splitter.lef (outline, pins, supply shapes)"

# The faster grade's lock and design checks, which need no build
signoff_fast_quick: build/fast/design.json
	signoff run signoff/splitter_fast.toml -j $(THREADS) --only lock,design --out build/signoff-ci-fast

# CI's parts run side by side, and CI_JOBS=1 runs them one after another. The longest chain is synthesis,
# placement, the scan stitch and the early sign-off run.
CI_JOBS ?= 8
CI_PARTS := signoff_quick check_grade_design signoff_fast_quick flow check_pin_places early check_floorplan check_floorplan_bad \
  gds layout_picture backend_ci verify_ci check_views_bad eco_signoff_quick eco_signoff_quick_fast eco_bench_wide \
  eco_bench_wide_fast eco_bench_ports eco_bench_ports_fast
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

# CI's share of the design checks; the full-width runs are held to signoff/pending
verify_ci: reset_sim reset_sim_netlist reset_bad equivalence equivalence_bad equivalence_routed equivalence_routed_bad \
  bench_wide_bad
	scripts/pending_gate bench_wide -- $(MAKE) --no-print-directory bench_wide

# Everything from the RTL to the GDS and views, then the sign-off command in both modes and every project check.
# Each check runs even when one before it fails, and any failure fails the target.
# Six checks side by side peaked at about 18 GB and took about 80 minutes on a 15-core machine (run 30). At two,
# make signoff from a clean checkout took 3 h 57 min, and its equiv check 1,477 s against 123 s when run alone.
SIGNOFF_JOBS ?= 6
# For example --record, after a change that moves the main figures
SIGNOFF_ARGS ?=
PROJECT_CHECKS := check_floorplan check_floorplan_bad check_clock_tree check_clock_tree_bad check_cells check_cells_bad \
  scan_shift scan_shift_bad check_routed check_routed_bad reset_sim reset_sim_netlist reset_bad equivalence equivalence_routed equivalence_bad \
  equivalence_routed_bad bench_wide bench_wide_bad check_views check_views_bad hold_area hold_area_bad \
  $(if $(filter fast,$(GRADE)),check_grade_lef)

# The release: the base layout, the ECOs on it one after another (eco/eco.mk; ECO=eco1 gives release 1.3), then
# the sign-off command on the last ECO's configuration and every project check on its layout. The floorplan
# check reads the base's placement, which the ECOs keep.
ECO_CHECKS := check_clock_tree check_clock_tree_bad check_cells check_cells_bad scan_shift scan_shift_bad check_routed \
  check_routed_bad reset_sim reset_sim_netlist reset_bad equivalence equivalence_routed equivalence_bad equivalence_routed_bad \
  bench_wide bench_wide_bad check_views check_views_bad hold_area hold_area_bad

signoff: gds layout_picture views eco_gds eco_picture eco_views $(ECO_DESIGN) $(if $(filter fast,$(GRADE)),build/fast/design.json)
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in check_floorplan check_floorplan_bad eco_check_lef $(if $(filter eco2,$(ECO)),eco_bench_ports eco_bench_ports_bad); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	for check in $(ECO_CHECKS); do $(ECO_MAKE) $$check || { echo "FAILED $$check (ECO layout)"; status=1; }; done; \
	exit $$status

# One project check on the ECO's layout, for a trial: make eco_check CHECK=equivalence_routed
eco_check:
	$(ECO_MAKE) $(CHECK)

# Release 1.2's sign-off: the base configuration and every project check on the base layout
signoff_base: gds layout_picture views $(if $(filter fast,$(GRADE)),build/fast/design.json)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	exit $$status

clean:
	rm -rf $(BUILD)
include flow/backend.mk
include flow/views.mk
include flow/verify.mk
include eco/eco.mk
