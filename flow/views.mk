# Hand-off views of the routed block: GDS, abstract, netlists, SPEF, SDC, and a timing model for each mode and corner
VIEWS := $(BACKEND)/views
VIEWS_THREADS ?= 4
VIEW_MODELS := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS)/splitter_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS)/splitter.gds $(VIEWS)/splitter.lef $(VIEWS)/splitter.v $(VIEWS)/splitter_physical.v \
  $(VIEWS)/splitter_ss.spef $(VIEWS)/splitter_ff.spef $(VIEWS)/splitter_func.sdc $(VIEWS)/splitter_shift.sdc $(VIEW_MODELS)

.PHONY: views check_views check_views_bad

# One session for each mode and corner: with both corners loaded, the fast model takes the slow clock-to-output
$(VIEWS)/splitter_%.lib: THREADS = $(VIEWS_THREADS)
$(VIEWS)/splitter_%.lib: $(BACKEND)/6_final.odb flow/views.tcl flow/views_lef.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND_SETTINGS)
	@mkdir -p $(VIEWS) $(BACKEND_LOGS)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(if $(filter ss,$(word 2,$(subst _, ,$*))),slow,fast) VIEWS=$(VIEWS) \
	  $(BACKEND_STEP) $(BACKEND_LOGS)/7_views_$*.log flow/views.tcl > /dev/null

# Files that the sessions write beside their models
$(VIEWS)/splitter.lef $(VIEWS)/splitter.v $(VIEWS)/splitter_physical.v $(VIEWS)/splitter_ss.spef $(VIEWS)/splitter_func.sdc: $(VIEWS)/splitter_func_ss.lib ;
$(VIEWS)/splitter_ff.spef: $(VIEWS)/splitter_func_ff.lib ;
$(VIEWS)/splitter_shift.sdc: $(VIEWS)/splitter_shift_ss.lib ;

# The GDS that sign-off reads
$(VIEWS)/splitter.gds: $(BACKEND)/6_final.gds
	@mkdir -p $(VIEWS)
	ln -sfn ../6_final.gds $@

views: $(VIEW_FILES)
	@ls -lL $(VIEWS)

# Ports, pin sides and port timing of the views; the bad case must fail with each expected finding
VIEW_CHECK_MODELS := $(foreach model,func_ss func_ff shift_ss shift_ff, \
  --model $(model)=$(VIEWS)/splitter_$(model).lib:$(BACKEND_REPORTS)/7_ports_$(model).txt)

check_views: $(VIEW_FILES)
	scripts/check_views --netlist $(VIEWS)/splitter.v --lef $(VIEWS)/splitter.lef \
	  --sdc func=$(VIEWS)/splitter_func.sdc --sdc shift=$(VIEWS)/splitter_shift.sdc $(VIEW_CHECK_MODELS) \
	  | tee $(BACKEND_REPORTS)/check_views.txt

VIEWS_BAD := tests/cases/views_bad
check_views_bad:
	@mkdir -p $(BACKEND_REPORTS)
	@if scripts/check_views --netlist $(VIEWS_BAD)/splitter.v --lef $(VIEWS_BAD)/splitter.lef --sdc func=$(VIEWS_BAD)/splitter_func.sdc \
	    --model func_ss=$(VIEWS_BAD)/splitter_func_ss.lib:$(VIEWS_BAD)/ports_func_ss.txt > $(BACKEND_REPORTS)/check_views_bad.txt; then \
	  echo "the view check passed bad views"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(BACKEND_REPORTS)/check_views_bad.txt || { echo "not reported: $$line"; exit 1; }; done < $(VIEWS_BAD)/expected.txt
	@echo "view check fails on $(VIEWS_BAD) as expected"
