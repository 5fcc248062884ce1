#!/bin/bash
# Runs a unit testbench in the simulator (unit_sim_engine.sh FILE_LIST TOP [PLUSARGS...])
# SEED picks the simulator's random seed (default 1).
set -euo pipefail

file_list=$1
top=$2
shift 2

poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps --seed "${SEED:-1}" "$@"
