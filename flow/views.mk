# Hand-off views of the routed block: netlist, abstract LEF, SDC, and Liberty and SPEF for each corner
VIEWS := $(BACKEND)/views

.PHONY: views

$(VIEWS)/splitter_slow.lib: $(BACKEND)/6_final.odb flow/views.tcl constraints/func.sdc $(BACKEND_SETTINGS)
	@mkdir -p $(VIEWS)
	CORNER=slow VIEWS=$(VIEWS) $(BACKEND_STEP) $(BACKEND_LOGS)/7_views_slow.log flow/views.tcl > /dev/null

$(VIEWS)/splitter_fast.lib: $(BACKEND)/6_final.odb flow/views.tcl constraints/func.sdc $(BACKEND_SETTINGS)
	@mkdir -p $(VIEWS)
	CORNER=fast VIEWS=$(VIEWS) $(BACKEND_STEP) $(BACKEND_LOGS)/7_views_fast.log flow/views.tcl > /dev/null

views: $(VIEWS)/splitter_slow.lib $(VIEWS)/splitter_fast.lib
	@ls $(VIEWS)
