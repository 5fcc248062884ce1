#!/bin/sh
# Four-state simulation of the reset bench: tools/reset_sim.sh FILES.f [OPTION...]
# Registers, latches and memories start at X, which is Poppy's default.
set -e
list=$1
shift
exec poppy sim -f "$list" --top reset_tb --seed 1 --threads 1 "$@"
