# Functional ECOs, each a stage on the routed layout before it: eco1 (release 1.3, STATUS flags cleared by a
# write) on release 1.2's layout, and eco2 (release 1.4, the port fixes and the re-derived fetch budget) on
# eco1's. ECO names the one that the eco targets and make signoff build, and its sources carry the patches of
# every ECO up to it. Its sources, netlist and layout go to build/ECO (build/fast/ECO).
ECO ?= eco2
ECO_PREVIOUS_eco2 := eco1
ECO_PREVIOUS := $(ECO_PREVIOUS_$(ECO))
ECO_PATCH_DIRS_eco1 := eco/eco1
ECO_PATCH_DIRS_eco2 := eco/eco1 eco/eco2
ECO_PATCH_DIRS := $(ECO_PATCH_DIRS_$(ECO))
ifeq ($(ECO_PATCH_DIRS),)
$(error ECO is eco1 or eco2, not $(ECO))
endif

ECO_SOURCES := build/$(ECO)/src
ECO_BUILD := $(GRADE_BUILD)/$(ECO)
ECO_FLOW := $(ECO_BUILD)/flow
ECO_BACKEND := $(ECO_BUILD)/backend
ECO_REPORTS := $(ECO_BACKEND)/reports
ECO_LOGS := $(ECO_BACKEND)/logs
ECO_STAMPS := $(ECO_BACKEND)/stamps
ECO_CONFIG := signoff/splitter$(GRADE_SUFFIX)_$(ECO).toml
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SYNTH_FILES := $(addprefix $(ECO_SOURCES)/,$(SYNTH_FILES))
ECO_INPUTS := $(foreach dir,$(ECO_PATCH_DIRS),$(wildcard $(dir)/*.patch)) eco/sources.py design.json $(RTL_FILES) \
  $(wildcard tb/*.sv) tb/files.f $(wildcard model/*.py)
# The design file of the grade: the fast grade's takes its periods from its limits
ECO_DESIGN := $(if $(filter fast,$(GRADE)),$(ECO_BUILD)/design.json,$(ECO_SOURCES)/design.json)
# The layout the stage starts from: release 1.2's for eco1, the previous ECO's for the others
ECO_START := $(if $(ECO_PREVIOUS),$(GRADE_BUILD)/$(ECO_PREVIOUS)/backend,$(BACKEND))

# Full-width cases of the ECO's model, which the budget of eco2 changes, in each grade's folder so that both grades can run
# side by side; eco2 adds two at |T1 - T0| = 174
ECO_CASES := $(ECO_BUILD)/cases
WIDE_CASES_ECO2 := wide_alternating_174 wide_random_174
ECO_WIDE_CASES_eco1 := $(WIDE_CASES)
ECO_WIDE_CASES_eco2 := $(WIDE_CASES) $(WIDE_CASES_ECO2)
ECO_WIDE_CASES := $(ECO_WIDE_CASES_$(ECO))

# Make called on the ECO's folders: its layout and netlist are never remade there
ECO_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 BUILD=$(ECO_FLOW) BACKEND=$(ECO_BACKEND) VERIFY=$(ECO_BUILD)/verify \
  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_FILES="$(ECO_SYNTH_FILES)" RESET_RTL=$(ECO_SOURCES)/rtl BENCH_DESIGN=$(ECO_DESIGN) \
  BENCH_WIDE_BUILD=$(ECO_BUILD)/bench_wide_build BENCH_WIDE_WORK=$(ECO_BUILD)/bench_wide \
  CASES=$(ECO_CASES) MODEL=$(ECO_SOURCES)/model WIDE_CASES="$(ECO_WIDE_CASES)" \
  -o $(ECO_FLOW)/1_synth.v -o $(ECO_BACKEND)/6_final.odb -o $(ECO_BACKEND)/6_final.gds

.PHONY: eco_cases eco_bench_wide eco_bench_wide_fast eco_bench_ports eco_bench_ports_bad eco_bench_ports_fast eco_sources eco_synth eco eco_gds eco_picture eco_views eco_checks eco_check_lef eco_signoff_quick eco_signoff_quick_fast

ifeq ($(ECO_INNER),)

# Patched copies of the RTL, the testbench and the model
$(ECO_SOURCES)/design.json: $(ECO_INPUTS)
	python3 eco/sources.py $(ECO_SOURCES) $(ECO_PATCH_DIRS)
$(ECO_RTL_FILES): $(ECO_SOURCES)/design.json ;
eco_sources: $(ECO_SOURCES)/design.json

build/fast/$(ECO)/design.json: $(ECO_SOURCES)/design.json signoff/splitter_fast.limits.toml scripts/grade_design
	@mkdir -p $(@D)
	scripts/grade_design signoff/splitter_fast.limits.toml $(ECO_SOURCES)/design.json $@

# The patched RTL through the same synthesis, in the ECO's own folder
$(ECO_FLOW)/1_synth.v: $(ECO_SOURCES)/design.json FORCE
	$(MAKE) --no-print-directory ECO_INNER=1 BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_FILES="$(ECO_SYNTH_FILES)" synth
eco_synth: $(ECO_FLOW)/1_synth.v

# The previous ECO's layout, made by make on that ECO; its content stamps keep it when nothing changed
ifneq ($(ECO_PREVIOUS),)
$(ECO_START)/6_final.odb $(ECO_START)/scan_chains_ordered.txt $(ECO_START)/hold_buffers.txt: eco_previous ;
.PHONY: eco_previous
eco_previous:
	$(MAKE) --no-print-directory ECO=$(ECO_PREVIOUS) eco
endif

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | sed 's/ .*//'; echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The changed registers' cones, compared by function, as database edits. From eco2 on, the stage gives each
# added register the nearest leaf of its clock; eco1 keeps its neighbours' leaves, as release 1.3 was laid out.
ECO_CONES_FLAGS_eco2 := --leaf-by-place
$(ECO_STAMPS)/cones.sum: $(ECO_FLOW)/1_synth.v $(ECO_START)/6_final.odb eco/cones.py eco/$(ECO)/registers.txt
$(ECO_BACKEND)/edits.tcl: $(ECO_STAMPS)/cones.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	python3 eco/cones.py --new $(ECO_FLOW)/1_synth.v --routed $(ECO_START)/6_final.v --def $(ECO_START)/6_final.def \
	  --liberty $(SS_LIBS) --prefix $(ECO) --registers eco/$(ECO)/registers.txt --tcl $@ --report $(ECO_REPORTS)/cones.txt \
	  $(ECO_CONES_FLAGS_$(ECO))

# The ECO stage on the routed database, then the clock tree at both corners
$(ECO_STAMPS)/stage.sum: $(ECO_BACKEND)/edits.tcl $(ECO_START)/6_final.odb $(ECO_START)/scan_chains_ordered.txt \
  $(ECO_START)/hold_buffers.txt eco/eco_stage.tcl flow/report_slack.tcl flow/scenes.tcl flow/report_clock_tree.tcl \
  $(BACKEND_SETTINGS) constraints/func.sdc constraints/shift.sdc
$(ECO_BACKEND)/6_final.odb: $(ECO_STAMPS)/stage.sum
	cp $(ECO_START)/scan_chains_ordered.txt $(ECO_BACKEND)/scan_chains_ordered.txt
	ECO_START=$(ECO_START)/6_final.odb ECO_EDITS=$(ECO_BACKEND)/edits.tcl ECO_PREFIX=$(ECO) ECO_BOOK=$(ECO_START)/hold_buffers.txt \
	  BUILD=$(ECO_BACKEND) REPORTS=$(ECO_REPORTS) $(LAYOUT) $(LAYOUT_LOG) $(ECO_LOGS)/6_1_eco.log eco/eco_stage.tcl > /dev/null
	$(foreach corner,slow fast,STAGE=6_final CORNER=$(corner) PARASITICS=extracted BUILD=$(ECO_BACKEND) REPORTS=$(ECO_REPORTS) \
	  $(LAYOUT) $(LAYOUT_LOG) $(ECO_LOGS)/6_1_clock_tree_$(corner).log flow/report_clock_tree.tcl > /dev/null;)
	@grep -E "^(added|removed|fill|nets) " $(ECO_REPORTS)/eco_cells.txt
eco: $(ECO_BACKEND)/6_final.odb

$(ECO_BACKEND)/6_final.gds: $(ECO_BACKEND)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_BACKEND)/6_final.def $@ $(PLATFORM) $(MEMORIES) > $(ECO_LOGS)/6_2_gds.log
eco_gds: $(ECO_BACKEND)/6_final.gds

$(ECO_REPORTS)/6_final.png: $(ECO_BACKEND)/6_final.odb flow/picture_routed.tcl
	DEF_FILE=$(ECO_BACKEND)/6_final.def IMAGE=$@ RESOLUTION=0.75 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture_routed.tcl > $(ECO_LOGS)/6_3_picture.log 2>&1
eco_picture: $(ECO_REPORTS)/6_final.png

# Hand-off views of the ECO's layout; the abstract must equal release 1.2's
eco_views: $(ECO_BACKEND)/6_final.gds
	$(ECO_MAKE) views

eco_check_lef: eco_views $(BACKEND)/views/splitter.lef
	@cmp -s <(tail -n +2 $(BACKEND)/views/splitter.lef) <(tail -n +2 $(ECO_BACKEND)/views/splitter.lef) \
	  || { echo "FAIL $(ECO_BACKEND)/views/splitter.lef differs from $(BACKEND)/views/splitter.lef"; exit 1; }
	@echo "PASS $(ECO_BACKEND)/views/splitter.lef equals $(BACKEND)/views/splitter.lef (outline, pins, supply shapes)"

# The committed cases that eco2's budget changes, written again by its own model
eco_cases: $(ECO_SOURCES)/design.json
	python3 $(ECO_SOURCES)/model/gen_cases.py --out tests/cases/release_1_4 large noise

# The ECO's full-width runs at the grade's period, which need the patched sources only
eco_bench_wide: $(ECO_DESIGN)
	$(ECO_MAKE) bench_wide

eco_bench_wide_fast: $(ECO_SOURCES)/design.json
	$(MAKE) --no-print-directory GRADE=fast eco_bench_wide

# eco2's runs at the ports, at both lane counts (the fast grade's at the built two); each must end with BENCH PASS
ECO_PORT_LANES ?= 2 4
ECO_PORT_RUNS := "+test=empty_start +seed=7" "+test=write_drain +seed=8" "+test=ring_flags +seed=9" "+test=ring_alone +seed=10"
ECO_PORT_COUNT := 4
eco_bench_ports: $(ECO_DESIGN)
	@mkdir -p $(ECO_BUILD)/verify
	status=0; for lanes in $(ECO_PORT_LANES); do \
	  BENCH_DESIGN=$(ECO_DESIGN) BENCH_LANES=$$lanes BENCH_BUILD=$(ECO_BUILD)/bench_ports_$$lanes BENCH_PERIOD_NS=$$(python3 -c \
	    'import json,sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))' \
	    $(ECO_DESIGN)) $(BENCH_RUNS) $(ECO_PORT_RUNS) > $(ECO_BUILD)/verify/bench_ports_$$lanes.txt || status=1; \
	  sed "s/^/LANES=$$lanes  /" $(ECO_BUILD)/verify/bench_ports_$$lanes.txt; \
	  passed=$$(grep -c " BENCH PASS" $(ECO_BUILD)/verify/bench_ports_$$lanes.txt || true); \
	  [ "$$passed" -eq $(ECO_PORT_COUNT) ] || { echo "FAIL eco_bench_ports: $$passed of $(ECO_PORT_COUNT) runs passed at LANES=$$lanes"; status=1; }; \
	done; exit $$status

# The same runs must fail on release 1.3's RTL under this testbench, each at least once, at the built lane count
eco_bench_ports_bad: $(ECO_DESIGN)
	$(MAKE) --no-print-directory ECO=eco1 eco_sources
	@mkdir -p $(ECO_BUILD)/verify
	python3 -c 'import json, sys; old, new = (json.load(open(name)) for name in sys.argv[1:3]); \
	  new["files"] = old["files"]; json.dump(new, open(sys.argv[3], "w"), indent=2)' \
	  build/eco1/src/design.json $(ECO_DESIGN) $(ECO_BUILD)/verify/bench_ports_bad.json
	BENCH_DESIGN=$(ECO_BUILD)/verify/bench_ports_bad.json BENCH_BUILD=$(ECO_BUILD)/bench_ports_bad $(BENCH_RUNS) $(ECO_PORT_RUNS) \
	  > $(ECO_BUILD)/verify/bench_ports_bad.txt
	@cat $(ECO_BUILD)/verify/bench_ports_bad.txt
	@failed=$$(grep -c " BENCH FAIL" $(ECO_BUILD)/verify/bench_ports_bad.txt || true); \
	  [ "$$failed" -eq $(ECO_PORT_COUNT) ] || { echo "FAIL eco_bench_ports_bad: only $$failed of $(ECO_PORT_COUNT) runs failed on release 1.3's RTL"; exit 1; }
	@echo "the port runs fail on release 1.3's RTL as expected"

eco_bench_ports_fast: $(ECO_SOURCES)/design.json
	$(MAKE) --no-print-directory GRADE=fast ECO_PORT_LANES=2 eco_bench_ports

# The ECO configuration's lock, design and bench checks, which need the patched sources only
eco_signoff_quick: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO_BUILD)/signoff-ci

# The fast grade's, in a make of that grade. Both grades share the patched sources, so this make writes them
# first, to keep two makes from writing them at once.
eco_signoff_quick_fast: $(ECO_SOURCES)/design.json
	$(MAKE) --no-print-directory GRADE=fast eco_signoff_quick

endif
