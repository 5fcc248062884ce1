# The team's tools and how each flow step calls them

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: tools/synth.tcl OUTPUT REPORTS SDC TOP LIBRARIES SOURCES PARAMETERS
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Layout steps: OpenROAD Tcl scripts run by the place-and-route tool, one log each
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_LOG = -log

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
