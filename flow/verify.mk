# Design checks: reset from an unknown start, equivalence of the netlists with the RTL, and the full-width bench runs
include tools/verify.mk

VERIFY := $(GRADE_BUILD)/verify
VERIFY_THREADS ?= 4

# Inner stages of synthesis, which guide the equivalence check
export SYNTH_STAGES := $(BUILD)/1_synth_stages

# Netlist of the back end, proved when it exists
ROUTED_NETLIST ?= $(BACKEND)/6_final.v

.PHONY: verify reset_sim reset_sim_netlist reset_bad equivalence equivalence_routed equivalence_bad equivalence_routed_bad \
  bench_wide bench_wide_bad

# Reset: control outputs known after reset, in the RTL and in the synthesized netlist
# RESET_RTL names a patched copy of rtl/ to simulate instead
RESET_RTL ?=
reset_sim:
	@mkdir -p $(VERIFY)
	RESET_SIM="$(RESET_SIM)" scripts/check_reset $(if $(RESET_RTL),--rtl $(RESET_RTL)) $(VERIFY)/reset_rtl | tee $(VERIFY)/reset_rtl.txt

reset_sim_netlist: $(BUILD)/1_synth.v
	@mkdir -p $(VERIFY)
	RESET_SIM="$(RESET_SIM)" scripts/check_reset --netlist $(BUILD)/1_synth.v $(VERIFY)/reset_netlist \
	  | tee $(VERIFY)/reset_netlist.txt

# The check must fail on a copy of the RTL with one reset taken off
reset_bad:
	@rm -rf $(VERIFY)/reset_bad
	@mkdir -p $(VERIFY)/reset_bad
	@cp -r rtl $(VERIFY)/reset_bad/rtl
	@patch -s -p1 -d $(VERIFY)/reset_bad < tests/cases/reset_bad/aw_valid_reset.patch
	@if RESET_SIM="$(RESET_SIM)" scripts/check_reset --rtl $(VERIFY)/reset_bad/rtl $(VERIFY)/reset_bad/sim \
	    > $(VERIFY)/reset_bad.txt; then \
	  echo "the reset check passed a register without reset"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(VERIFY)/reset_bad.txt || { echo "not reported: $$line"; exit 1; }; done \
	  < tests/cases/reset_bad/expected.txt
	@echo "reset check fails on tests/cases/reset_bad as expected"

# Equivalence: the synthesized netlist with the RTL, then the routed netlist with the synthesized one
equivalence: $(BUILD)/1_synth.v
	@mkdir -p $(VERIFY)
	THREADS=$(VERIFY_THREADS) $(EQUIVALENCE) $(BUILD)/1_synth.v $(SYNTH_STAGES) $(VERIFY)/eq_synth $(SYNTH_FILES) \
	  | tee $(VERIFY)/equivalence.txt

# The routed netlist equals the RTL only together with the proof of the synthesized netlist, hence the prerequisite
equivalence_routed: equivalence
	@test -s $(ROUTED_NETLIST) || { echo "FAIL cannot run: no routed netlist $(ROUTED_NETLIST)"; exit 1; }
	THREADS=$(VERIFY_THREADS) $(EQUIVALENCE_NETLISTS) $(BUILD)/1_synth.v $(ROUTED_NETLIST) $(VERIFY)/eq_routed \
	  | tee $(VERIFY)/equivalence_routed.txt
	@echo "PASS $(ROUTED_NETLIST) equals the RTL after reset: equal to $(BUILD)/1_synth.v, which equals the RTL"

# The check must not pass a netlist whose AND gate at axi_bready is turned into an OR
equivalence_bad: $(BUILD)/1_synth.v
	@mkdir -p $(VERIFY)/eq_bad_netlist
	@perl -0pe 's/\bAND2(x\d+_ASAP7_75t_\w+)(\s+\S+\s*\(\s*\.Y\(axi_bready\))/OR2$$1$$2/' $(BUILD)/1_synth.v \
	  > $(VERIFY)/eq_bad_netlist/1_synth.v
	@! cmp -s $(BUILD)/1_synth.v $(VERIFY)/eq_bad_netlist/1_synth.v \
	  || { echo "FAIL cannot run: axi_bready is not driven by an AND2 gate"; exit 1; }
	@diff $(BUILD)/1_synth.v $(VERIFY)/eq_bad_netlist/1_synth.v | grep '^[<>]' || true
	@status=0; EQ_BUDGET_S=900 THREADS=$(VERIFY_THREADS) $(EQUIVALENCE) $(VERIFY)/eq_bad_netlist/1_synth.v $(SYNTH_STAGES) \
	  $(VERIFY)/eq_bad $(SYNTH_FILES) > $(VERIFY)/equivalence_bad.txt || status=$$?; \
	  tail -n 3 $(VERIFY)/equivalence_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "expected exit 1 (not equivalent) on the swapped gate, got $$status"; exit 1; fi
	@echo "equivalence check finds the swapped gate at axi_bready as expected"

# The routed proof must not pass a copy whose AND gate before the axi_bready port buffer is turned into an OR
equivalence_routed_bad: $(BUILD)/1_synth.v
	@test -s $(ROUTED_NETLIST) || { echo "FAIL cannot run: no routed netlist $(ROUTED_NETLIST)"; exit 1; }
	@mkdir -p $(VERIFY)/eq_routed_bad_netlist
	@perl -0p -e 'my ($$net) = /\.A\(([^()\s]+)\),\s*\.Y\(axi_bready\)\)/ or die "no port buffer at axi_bready\n";' \
	  -e 's/\bAND2(x\d+_ASAP7_75t_\w+)(\s+\S+\s*\((?:\s*\.\w+\([^()]*\),)*\s*\.Y\(\Q$$net\E\)\))/OR2$$1$$2/' \
	  $(ROUTED_NETLIST) > $(VERIFY)/eq_routed_bad_netlist/6_final.v
	@! cmp -s $(ROUTED_NETLIST) $(VERIFY)/eq_routed_bad_netlist/6_final.v \
	  || { echo "FAIL cannot run: the axi_bready port buffer is not driven by an AND2 gate"; exit 1; }
	@diff $(ROUTED_NETLIST) $(VERIFY)/eq_routed_bad_netlist/6_final.v | grep '^[<>]' || true
	@status=0; THREADS=$(VERIFY_THREADS) $(EQUIVALENCE_NETLISTS) $(BUILD)/1_synth.v $(VERIFY)/eq_routed_bad_netlist/6_final.v \
	  $(VERIFY)/eq_routed_bad > $(VERIFY)/equivalence_routed_bad.txt || status=$$?; \
	  tail -n 3 $(VERIFY)/equivalence_routed_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "expected exit 1 (not equivalent) on the swapped gate, got $$status"; exit 1; fi
	@echo "routed equivalence check finds the swapped gate before axi_bready as expected"

# The routed proofs read the routed netlist without building it, so under make -j in CI they wait for the back end
ifneq ($(filter ci verify_ci,$(MAKECMDGOALS)),)
equivalence_routed equivalence_routed_bad: | $(BACKEND)/6_final.odb
endif


# Full-width bench runs: 3840 x 128 cases written by the model into build/cases (about 20 MB each, so not
# committed), one workload run each at 400 ns read latency, each at least BENCH_WIDE_MIN pixels per 1000 cycles
# CASES and MODEL name another model's cases (an ECO's), WIDE_CASES another list
WIDE_CASES ?= wide_pan wide_alternating wide_swing_x wide_swing_y
BENCH_WIDE_MIN ?= 1350
CASES ?= build/cases
MODEL ?= model

$(CASES)/%.stamp: $(MODEL)/gen_cases.py $(MODEL)/splitter_model.py
	python3 $(MODEL)/gen_cases.py --out $(CASES) $*
	@touch $@

# The bad cases of the full-width check take the base model's wide_pan, whatever CASES names
ifneq ($(CASES),build/cases)
build/cases/%.stamp: model/gen_cases.py model/splitter_model.py
	python3 model/gen_cases.py --out build/cases $*
	@touch $@
endif

# The runs take the core period of the grade's design file, so the latency counts the grade's fabric cycles
GRADE_DESIGN := $(if $(filter fast,$(GRADE)),build/fast/design.json,design.json)
BENCH_WIDE_BUILD ?= build/bench_wide
BENCH_WIDE_WORK ?= $(GRADE_BUILD)/bench_wide
bench_wide: $(foreach name,$(WIDE_CASES),$(CASES)/$(name).stamp) $(GRADE_DESIGN)
	@mkdir -p $(VERIFY)
	BENCH_SIM="$(BENCH_SIM)" BENCH_BUILD=$(BENCH_WIDE_BUILD) scripts/check_bench_wide --min $(BENCH_WIDE_MIN) --latency 400 \
	  --period $$(python3 -c 'import json,sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))' $(GRADE_DESIGN)) \
	  --cases $(CASES) --work $(BENCH_WIDE_WORK) $(WIDE_CASES) | tee $(VERIFY)/bench_wide.txt

# The check must fail on a case whose memory image is cut short, on a case that is missing, and on bench
# outputs of a run below the goal, a run cut off, a run without its figures and a garbled figure
bench_wide_bad: build/cases/wide_pan.stamp
	@mkdir -p $(VERIFY)
	@rm -rf build/cases/wide_pan_cut
	@cp -r build/cases/wide_pan build/cases/wide_pan_cut
	@head -n 40000 build/cases/wide_pan/memory.hex > build/cases/wide_pan_cut/memory.hex
	@if BENCH_SIM="$(BENCH_SIM)" BENCH_BUILD=build/bench_wide scripts/check_bench_wide --cases build/cases \
	    --work build/bench_wide_bad wide_pan_cut missing_case > $(VERIFY)/bench_wide_bad.txt; then \
	  echo "the full-width check passed a bad case"; exit 1; fi
	@if scripts/check_bench_wide --judge tests/cases/bench_wide_bad/*.out >> $(VERIFY)/bench_wide_bad.txt; then \
	  echo "the full-width check passed a bad bench output"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(VERIFY)/bench_wide_bad.txt || { echo "not reported: $$line"; exit 1; }; done \
	  < tests/cases/bench_wide_bad/expected.txt
	@cat $(VERIFY)/bench_wide_bad.txt
	@echo "full-width check fails on tests/cases/bench_wide_bad as expected"

verify: reset_sim reset_sim_netlist reset_bad equivalence equivalence_routed equivalence_bad equivalence_routed_bad \
  bench_wide bench_wide_bad
