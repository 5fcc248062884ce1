#!/bin/bash
# Runs the interpolation-side unit testbench in Poppy: unit_sim_lanes.sh FILE_LIST [PLUSARGS...]
# LANES sets the bench's lane count (default 4), SEED the simulator's seed (default 1).
set -euo pipefail

file_list=$1
shift

poppy sim -f "$file_list" --top lanes_tb --timescale 1ps/1ps -G LANES="${LANES:-4}" --seed "${SEED:-1}" "$@"
