# How the back end's scripts call the team's tools

# Verilator-compatible build of a bench, for the scan shift simulation
VERILATE = $(SIM_TOOL) verilate
