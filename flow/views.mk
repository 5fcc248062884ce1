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
