#!/bin/bash
# Interpolation-side unit test over every case and the budget case: run_lanes_tb.sh [verilator|simulator]
# RTL_DIR runs it on another copy of the RTL, for a check against a broken design.
set -euo pipefail
cd "$(dirname "$0")/../.."

engine=${1:-verilator}
build=build/unit
mkdir -p "$build"

# Each run: lanes, seed, read latency in cycles, subframe ready percentage
runs=(
  "4 1 60 80"
  "4 2 300 30"
  "4 3 600 95"
  "2 4 60 50"
  "2 5 200 15"
)

python3 tests/unit/budget_case.py "$build/cases" > "$build/budget_case.log" || { cat "$build/budget_case.log"; exit 1; }

list="$build/lanes_tb.f"
if [ -n "${RTL_DIR:-}" ]; then
  sed "s|^rtl/|$RTL_DIR/|" tests/unit/lanes_tb.f > "$list"
else
  cp tests/unit/lanes_tb.f "$list"
fi

if [ "$engine" = verilator ]; then
  for lanes in 4 2; do
    verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lanes_tb \
      -GLANES=$lanes -f "$list" --Mdir "$build/lanes_tb_$lanes" -o lanes_tb > "$build/lanes_tb_$lanes.build.log"
  done
fi

run() {
  local lanes=$1
  shift
  if [ "$engine" = verilator ]; then
    "$build/lanes_tb_$lanes/lanes_tb" "$@"
  else
    LANES=$lanes tools/unit_sim_lanes.sh "$list" "$@"
  fi
}

failed=0
for case_name in still pan large noise edges temporal workload budget; do
  folder=tests/cases/$case_name
  if [ "$case_name" = budget ]; then
    folder=$build/cases/budget
  fi
  for settings in "${runs[@]}"; do
    read -r lanes seed latency ready <<< "$settings"
    log="$build/lanes_tb.$engine.$case_name.$lanes.$seed.log"
    run "$lanes" +case="$folder" +seed="$seed" +latency="$latency" +ready="$ready" > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "pass  $case_name lanes $lanes seed $seed"
    else
      echo "FAIL  $case_name lanes $lanes seed $seed (see $log)"
      failed=1
    fi
  done
done
exit $failed
