# Back end: scan chains, clock tree, repair, routing, fill and GDS, on a copy of the placed database
include tools/backend.mk

BACKEND := $(GRADE_BUILD)/backend
BACKEND_REPORTS := $(BACKEND)/reports
BACKEND_LOGS := $(BACKEND)/logs
BACKEND_STAMPS := $(BACKEND)/stamps

# The placed database that a run starts from; PLACED=FILE takes another
PLACED ?= $(BUILD)/3_place.odb

# Fast-corner Liberty in the same order as the slow one, memories last
FF_LIBS := $(foreach vt,$(VT_ORDER), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
export FAST_LIBERTY_FILES := $(FF_LIBS) $(MEMORY_LIBS)
export SLOW_LIBERTY_FILES := $(SS_LIBS) $(MEMORY_LIBS)

# Every back-end stage runs the layout tool with its own folder for databases and reports
BACKEND_STEP = BUILD=$(BACKEND) REPORTS=$(BACKEND_REPORTS) $(LAYOUT) $(LAYOUT_LOG)

.PHONY: path_classes drop_cells backend backend_copy scan_stitch cts repair route_global route_detail finish gds layout_picture \
  backend_checks check_clock_tree check_clock_tree_bad check_cells check_cells_bad scan_shift scan_shift_bad hold_area hold_area_bad

$(BACKEND_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | sed 's/ .*//'; echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

BACKEND_SETTINGS := flow/load.tcl flow/load_corners.tcl flow/settings.tcl flow/settings_backend.tcl tools/estimate_rules.tcl $(GRADE_SETTINGS)

# Copy of the placed database
$(BACKEND_STAMPS)/copy.sum: $(PLACED)
$(BACKEND)/3_place.odb: $(BACKEND_STAMPS)/copy.sum
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	cp $(PLACED) $@
backend_copy: $(BACKEND)/3_place.odb

# Scan chains by location
$(BACKEND_STAMPS)/scan.sum: $(BACKEND)/3_place.odb flow/scan_stitch.tcl $(BACKEND_SETTINGS)
$(BACKEND)/4_1_scan.odb: $(BACKEND_STAMPS)/scan.sum
	$(BACKEND_STEP) $(BACKEND_LOGS)/4_1_scan.log flow/scan_stitch.tcl > /dev/null
scan_stitch: $(BACKEND)/4_1_scan.odb

# Clock trees
$(BACKEND_STAMPS)/cts.sum: $(BACKEND)/4_1_scan.odb flow/cts.tcl flow/scan_reorder.tcl flow/strong_cells.tcl $(BACKEND_SETTINGS) constraints/func.sdc
$(BACKEND)/4_2_cts.odb: $(BACKEND_STAMPS)/cts.sum
	$(BACKEND_STEP) $(BACKEND_LOGS)/4_2_cts.log flow/cts.tcl > /dev/null
cts: $(BACKEND)/4_2_cts.odb

# Setup and hold repair behind the tree
$(BACKEND_STAMPS)/repair.sum: $(BACKEND)/4_2_cts.odb flow/repair_post_cts.tcl $(BACKEND_SETTINGS) constraints/func.sdc constraints/shift.sdc
$(BACKEND)/4_3_repair.odb: $(BACKEND_STAMPS)/repair.sum
	$(BACKEND_STEP) $(BACKEND_LOGS)/4_3_repair.log flow/repair_post_cts.tcl > /dev/null
repair: $(BACKEND)/4_3_repair.odb

# Global route
$(BACKEND_STAMPS)/route_global.sum: $(BACKEND)/4_3_repair.odb flow/route_global.tcl flow/clock_trim.tcl flow/strong_cells.tcl flow/report_slack.tcl flow/scenes.tcl $(BACKEND_SETTINGS) constraints/func.sdc constraints/shift.sdc
$(BACKEND)/5_1_grt.odb: $(BACKEND_STAMPS)/route_global.sum
	$(BACKEND_STEP) $(BACKEND_LOGS)/5_1_grt.log flow/route_global.tcl > /dev/null
route_global: $(BACKEND)/5_1_grt.odb

# Detailed route
$(BACKEND_STAMPS)/route_detail.sum: $(BACKEND)/5_1_grt.odb flow/route_detail.tcl flow/scenes.tcl $(BACKEND_SETTINGS)
$(BACKEND)/5_2_route.odb: $(BACKEND_STAMPS)/route_detail.sum
	$(BACKEND_STEP) $(BACKEND_LOGS)/5_2_route.log flow/route_detail.tcl > /dev/null
route_detail: $(BACKEND)/5_2_route.odb

# Early sign-off on the placed layout with its scan chains: the functional mode's
# bounds on scan_in and scan_out match no path before the chains are stitched
early: $(BACKEND)/4_1_scan.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BACKEND)/4_1_scan.def

# Timing repair on the routed, extracted wires
$(BACKEND_STAMPS)/eco.sum: $(BACKEND)/5_2_route.odb flow/eco.tcl tools/routed_repair.tcl flow/report_slack.tcl flow/scenes.tcl $(BACKEND_SETTINGS) constraints/func.sdc constraints/shift.sdc
$(BACKEND)/5_3_eco.odb: $(BACKEND_STAMPS)/eco.sum
	$(BACKEND_STEP) $(BACKEND_LOGS)/5_3_eco.log flow/eco.tcl > /dev/null
eco: $(BACKEND)/5_3_eco.odb

# Fill, final database, netlist and timing at both corners
$(BACKEND_STAMPS)/finish.sum: $(BACKEND)/5_3_eco.odb flow/finish.tcl flow/report_clock_tree.tcl flow/report_slack.tcl flow/scenes.tcl $(BACKEND_SETTINGS) constraints/func.sdc constraints/shift.sdc
$(BACKEND)/6_final.odb: $(BACKEND_STAMPS)/finish.sum
	$(BACKEND_STEP) $(BACKEND_LOGS)/6_1_finish.log flow/finish.tcl > /dev/null
	$(foreach corner,slow fast,STAGE=6_final CORNER=$(corner) PARASITICS=extracted \
	  $(BACKEND_STEP) $(BACKEND_LOGS)/6_1_clock_tree_$(corner).log flow/report_clock_tree.tcl > /dev/null;)
finish: $(BACKEND)/6_final.odb

# Setup and hold slack by path class on the final layout, one corner a session. CLASSES_GRADE times this
# grade's layout with another grade's clocks: make path_classes CLASSES_GRADE=fast on the 1.475 GHz layout.
CLASSES_GRADE ?= $(GRADE)
path_classes: $(BACKEND)/6_final.odb flow/report_classes.tcl
	$(foreach corner,slow fast,GRADE=$(CLASSES_GRADE) STAGE=6_final CORNER=$(corner) \
	  $(BACKEND_STEP) $(BACKEND_LOGS)/6_4_classes_$(CLASSES_GRADE)_$(corner).log flow/report_classes.tcl > /dev/null;)
	@grep -hE "^(#|func|shift|unit) " $(BACKEND_REPORTS)/classes_$(CLASSES_GRADE)_slow.txt $(BACKEND_REPORTS)/classes_$(CLASSES_GRADE)_fast.txt \
	  | grep -v "^# worst"
	@head -n 6 $(BACKEND_REPORTS)/classes_$(CLASSES_GRADE)_slow_w_data.txt
	@{ head -n 2 $(BACKEND_REPORTS)/classes_$(CLASSES_GRADE)_fast_w_data.txt; tail -n +3 $(BACKEND_REPORTS)/classes_$(CLASSES_GRADE)_fast_w_data.txt \
	  | grep -v untimed | sort -g -k 3 | head -n 4; }

# Cells with the worst static drop in the last sign-off run of this grade, and the strong cells beside the
# macros; needs that run's ir folder
DROP_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/ir
drop_cells: $(BACKEND)/6_final.odb flow/report_drop_cells.tcl
	STAGE=6_final DROP_DIR=$(DROP_DIR) DROP_REPORT=$(BACKEND_REPORTS)/drop_cells.txt \
	  $(BACKEND_STEP) $(BACKEND_LOGS)/6_5_drop_cells.log flow/report_drop_cells.tcl > /dev/null
	@grep -vE "^near " $(BACKEND_REPORTS)/drop_cells.txt

# GDS merged with the cells' and memories' layouts; any Python with the klayout module serves
PYTHON_EXE ?= python3
$(BACKEND)/6_final.gds: $(BACKEND)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BACKEND)/6_final.def $@ $(PLATFORM) $(MEMORIES) > $(BACKEND_LOGS)/6_2_gds.log
gds: $(BACKEND)/6_final.gds

# Picture of the routed layout, 0.75 um a pixel, which keeps it under 300 KB
$(BACKEND_REPORTS)/6_final.png: $(BACKEND)/6_final.odb flow/picture_routed.tcl
	DEF_FILE=$(BACKEND)/6_final.def IMAGE=$@ RESOLUTION=0.75 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture_routed.tcl > $(BACKEND_LOGS)/6_3_picture.log 2>&1
layout_picture: $(BACKEND_REPORTS)/6_final.png

backend: gds layout_picture backend_checks

# Checks on the final layout; each must also fail on its bad case
check_clock_tree: $(BACKEND)/6_final.odb
	scripts/check_clock_tree $(BACKEND_REPORTS)/clock_sinks_slow.txt $(BACKEND_REPORTS)/clock_sinks_fast.txt $(BACKEND_REPORTS)/clock_cells.txt \
	  | tee $(BACKEND_REPORTS)/check_clock_tree.txt

check_clock_tree_bad:
	@if scripts/check_clock_tree tests/cases/clock_tree_bad/clock_sinks_slow.txt tests/cases/clock_tree_bad/clock_sinks_fast.txt \
	    tests/cases/clock_tree_bad/clock_cells.txt > $(BACKEND_REPORTS)/check_clock_tree_bad.txt; then \
	  echo "the clock tree check passed a bad tree"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(BACKEND_REPORTS)/check_clock_tree_bad.txt || { echo "not reported: $$line"; exit 1; }; done < tests/cases/clock_tree_bad/expected.txt
	@echo "clock tree check fails on tests/cases/clock_tree_bad as expected"

check_cells: $(BACKEND)/6_final.odb
	scripts/check_cells $(BACKEND)/6_final.def $(BACKEND)/hold_buffers.txt $(LEF_FILES) | tee $(BACKEND_REPORTS)/check_cells.txt

check_cells_bad:
	@if scripts/check_cells tests/cases/cells_bad/bad.def tests/cases/cells_bad/hold_buffers.txt $(LEF_FILES) > $(BACKEND_REPORTS)/check_cells_bad.txt; then \
	  echo "the cell check passed a bad layout"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(BACKEND_REPORTS)/check_cells_bad.txt || { echo "not reported: $$line"; exit 1; }; done < tests/cases/cells_bad/expected.txt
	@echo "cell check fails on tests/cases/cells_bad as expected"

# Shift through every chain of the final netlist
scan_shift: $(BACKEND)/6_final.odb
	VERILATE="$(VERILATE)" scripts/scan_shift/run $(BACKEND)/6_final.v $(BACKEND)/scan_chains_ordered.txt $(BACKEND)/scan_shift | tee $(BACKEND_REPORTS)/scan_shift.txt

scan_shift_bad: $(BACKEND)/6_final.odb
	@if VERILATE="$(VERILATE)" scripts/scan_shift/run --break-chain 5 $(BACKEND)/6_final.v $(BACKEND)/scan_chains_ordered.txt $(BACKEND)/scan_shift_bad > $(BACKEND_REPORTS)/scan_shift_bad.txt; then \
	  echo "the shift simulation passed a broken chain"; exit 1; fi
	@grep -q "chain 5 .*FAIL" $(BACKEND_REPORTS)/scan_shift_bad.txt || { echo "chain 5 not reported broken"; exit 1; }
	@echo "shift simulation fails on a broken chain 5 as expected"

# Hold-buffer area of each mode and corner
hold_area: $(BACKEND)/6_final.odb
	scripts/hold_area $(BACKEND)/6_final.def $(BACKEND)/hold_buffers.txt $(LEF_FILES) | tee $(BACKEND_REPORTS)/hold_area.txt

hold_area_bad:
	@mkdir -p $(BACKEND_REPORTS)
	@if scripts/hold_area tests/cases/hold_area_bad/bad.def tests/cases/hold_area_bad/hold_buffers.txt $(LEF_FILES) > $(BACKEND_REPORTS)/hold_area_bad.txt; then \
	  echo "the hold-area check passed a bad book"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(BACKEND_REPORTS)/hold_area_bad.txt || { echo "not reported: $$line"; exit 1; }; done < tests/cases/hold_area_bad/expected.txt
	@echo "hold-area check fails on tests/cases/hold_area_bad as expected"

backend_checks: check_clock_tree check_clock_tree_bad check_cells check_cells_bad scan_shift scan_shift_bad

# Router violations and negative slack in the routed layout
check_routed: $(BACKEND)/6_final.odb
	scripts/check_routed $(BACKEND_REPORTS)/6_final_drc.rpt $(BACKEND_REPORTS)/6_final_timing.txt $(BACKEND_REPORTS)/6_final_connectivity.txt | tee $(BACKEND_REPORTS)/check_routed.txt

check_routed_bad:
	@mkdir -p $(BACKEND_REPORTS)
	@if scripts/check_routed tests/cases/routed_bad/drc.rpt tests/cases/routed_bad/timing.txt tests/cases/routed_bad/connectivity.txt > $(BACKEND_REPORTS)/check_routed_bad.txt; then \
	  echo "the routed layout check passed a bad layout"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(BACKEND_REPORTS)/check_routed_bad.txt || { echo "not reported: $$line"; exit 1; }; done < tests/cases/routed_bad/expected.txt
	@echo "routed layout check fails on tests/cases/routed_bad as expected"

# CI: the checks on the routed layout, each held to signoff/pending, each bad case failing. None of them reads
# the GDS, so ci merges it and draws the picture beside them.
backend_ci: $(BACKEND)/6_final.odb
	scripts/pending_gate clock_tree -- $(MAKE) --no-print-directory check_clock_tree
	scripts/pending_gate cells -- $(MAKE) --no-print-directory check_cells
	scripts/pending_gate scan_shift -- $(MAKE) --no-print-directory scan_shift
	scripts/pending_gate routed -- $(MAKE) --no-print-directory check_routed
	$(MAKE) --no-print-directory check_clock_tree_bad check_cells_bad scan_shift_bad check_routed_bad
