# Functional ECO 1 (release 1.3): STATUS flags cleared by a write, as a stage on release 1.2's routed layout.
# The base build stays as it is; the ECO's sources, netlist and layout go to build/eco1 (build/fast/eco1).
ECO := eco1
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
ECO_INPUTS := $(wildcard eco/$(ECO)/*.patch) eco/sources.py design.json $(RTL_FILES) $(wildcard tb/*.sv) tb/files.f \
  $(wildcard model/*.py)
# The design file of the grade: the fast grade's takes its periods from its limits
ECO_DESIGN := $(if $(filter fast,$(GRADE)),$(ECO_BUILD)/design.json,$(ECO_SOURCES)/design.json)

# Make called on the ECO's folders: its layout and netlist are never remade there
ECO_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 BUILD=$(ECO_FLOW) BACKEND=$(ECO_BACKEND) VERIFY=$(ECO_BUILD)/verify \
  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_FILES="$(ECO_SYNTH_FILES)" RESET_RTL=$(ECO_SOURCES)/rtl BENCH_DESIGN=$(ECO_DESIGN) \
  BENCH_WIDE_BUILD=$(ECO_BUILD)/bench_wide_build BENCH_WIDE_WORK=$(ECO_BUILD)/bench_wide \
  -o $(ECO_FLOW)/1_synth.v -o $(ECO_BACKEND)/6_final.odb -o $(ECO_BACKEND)/6_final.gds

.PHONY: eco_sources eco_synth eco eco_gds eco_picture eco_views eco_checks eco_check_lef eco_signoff_quick eco_signoff_quick_fast

ifeq ($(ECO_INNER),)

# Patched copies of the RTL, the testbench and the model
$(ECO_SOURCES)/design.json: $(ECO_INPUTS)
	python3 eco/sources.py eco/$(ECO) $(ECO_SOURCES)
$(ECO_RTL_FILES): $(ECO_SOURCES)/design.json ;
eco_sources: $(ECO_SOURCES)/design.json

build/fast/$(ECO)/design.json: $(ECO_SOURCES)/design.json signoff/splitter_fast.limits.toml scripts/grade_design
	@mkdir -p $(@D)
	scripts/grade_design signoff/splitter_fast.limits.toml $(ECO_SOURCES)/design.json $@

# The patched RTL through the same synthesis, in the ECO's own folder
$(ECO_FLOW)/1_synth.v: $(ECO_SOURCES)/design.json FORCE
	$(MAKE) --no-print-directory ECO_INNER=1 BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_FILES="$(ECO_SYNTH_FILES)" synth
eco_synth: $(ECO_FLOW)/1_synth.v

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | sed 's/ .*//'; echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The changed registers' cones, compared by function, as database edits
$(ECO_STAMPS)/cones.sum: $(ECO_FLOW)/1_synth.v $(BACKEND)/6_final.odb eco/cones.py eco/$(ECO)/registers.txt
$(ECO_BACKEND)/edits.tcl: $(ECO_STAMPS)/cones.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	python3 eco/cones.py --new $(ECO_FLOW)/1_synth.v --routed $(BACKEND)/6_final.v --def $(BACKEND)/6_final.def \
	  --liberty $(SS_LIBS) --prefix $(ECO) --registers eco/$(ECO)/registers.txt --tcl $@ --report $(ECO_REPORTS)/cones.txt

# The ECO stage on the routed database, then the clock tree at both corners
$(ECO_STAMPS)/stage.sum: $(ECO_BACKEND)/edits.tcl $(BACKEND)/6_final.odb $(BACKEND)/scan_chains_ordered.txt $(BACKEND)/hold_buffers.txt \
  eco/eco_stage.tcl flow/report_slack.tcl flow/scenes.tcl flow/report_clock_tree.tcl $(BACKEND_SETTINGS) constraints/func.sdc constraints/shift.sdc
$(ECO_BACKEND)/6_final.odb: $(ECO_STAMPS)/stage.sum
	cp $(BACKEND)/scan_chains_ordered.txt $(ECO_BACKEND)/scan_chains_ordered.txt
	ECO_START=$(BACKEND)/6_final.odb ECO_EDITS=$(ECO_BACKEND)/edits.tcl ECO_PREFIX=$(ECO) ECO_BOOK=$(BACKEND)/hold_buffers.txt \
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

# Hand-off views of the ECO's layout; the abstract must equal the start layout's
eco_views: $(ECO_BACKEND)/6_final.gds
	$(ECO_MAKE) views

eco_check_lef: eco_views $(BACKEND)/views/splitter.lef
	@cmp -s <(tail -n +2 $(BACKEND)/views/splitter.lef) <(tail -n +2 $(ECO_BACKEND)/views/splitter.lef) \
	  || { echo "FAIL $(ECO_BACKEND)/views/splitter.lef differs from $(BACKEND)/views/splitter.lef"; exit 1; }
	@echo "PASS $(ECO_BACKEND)/views/splitter.lef equals $(BACKEND)/views/splitter.lef (outline, pins, supply shapes)"

# The ECO configuration's lock, design and bench checks, which need the patched sources only
eco_signoff_quick: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO_BUILD)/signoff-ci

# The fast grade's, in a make of that grade. Both grades share the patched sources, so this make writes them
# first, to keep two makes from writing them at once.
eco_signoff_quick_fast: $(ECO_SOURCES)/design.json
	$(MAKE) --no-print-directory GRADE=fast eco_signoff_quick

endif
