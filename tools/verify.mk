# How the design checks call the team's tools

# Four-state reset simulation: tools/reset_sim.sh FILES.f [OPTION...]
RESET_SIM = tools/reset_sim.sh

# Equivalence of a netlist with the RTL: tools/equivalence.sh NETLIST STAGES WORK SOURCE...
EQUIVALENCE = tools/equivalence.sh

# Equivalence of the routed netlist with the synthesized one: tools/equivalence_netlists.sh GOLDEN CANDIDATE WORK
EQUIVALENCE_NETLISTS = tools/equivalence_netlists.sh

# One testbench run in the four-state simulator: BENCH_SIM PLUSARGS...
BENCH_SIM = tools/bench_sim.sh --poppy 1

# Several testbench runs built once in Verilator: BENCH_RUNS PLUSARGS... (BENCH_DESIGN, BENCH_LANES, BENCH_BUILD)
BENCH_RUNS = tools/bench_sim.sh
