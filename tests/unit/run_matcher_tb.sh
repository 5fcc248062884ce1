#!/bin/bash
# Matcher unit test over the shared cases and the wide, budget and span cases (run_matcher_tb.sh [verilator|simulator])
set -euo pipefail
cd "$(dirname "$0")/../.."

engine=${1:-verilator}
build=build/unit
mkdir -p "$build"
python3 tests/unit/wide_case.py "$build/cases" > /dev/null
python3 tests/unit/budget_case.py "$build/cases" > "$build/budget_case.log" || { cat "$build/budget_case.log"; exit 1; }
python3 tests/unit/span_case.py "$build/cases" > "$build/span_case.log" || { cat "$build/span_case.log"; exit 1; }

if [ "$engine" = verilator ]; then
  verilator --binary --timing -j "${THREADS:-4}" --timescale 1ns/1ps -Wno-fatal --top-module matcher_tb \
    -f tests/unit/matcher_tb.f --Mdir "$build/matcher_tb" -o matcher_tb > "$build/matcher_tb.build.log"
fi

run() {
  if [ "$engine" = verilator ]; then
    "$build/matcher_tb/matcher_tb" "$@"
  else
    tools/unit_sim_engine.sh tests/unit/matcher_tb.f matcher_tb "$@"
  fi
}

failed=0
runs=()
for case_name in still pan large noise edges temporal workload wide budget span; do
  runs+=("+case=$case_name" "+case=$case_name +jitter")
done
runs+=("+case=workload +jitter +abort=333" "+case=wide +abort=900" "+case=temporal +abort=1100")

for run_words in "${runs[@]}"; do
  read -r -a arguments <<< "$run_words"
  if [[ "$run_words" == *case=wide* ]]; then
    arguments+=(+case_dir="$build/cases/wide")
  elif [[ "$run_words" == *case=budget* ]]; then
    arguments+=(+case_dir="$build/cases/budget")
  elif [[ "$run_words" == *case=span* ]]; then
    arguments+=(+case_dir="$build/cases/span")
  fi
  log="$build/matcher_tb.$engine.$(echo "$run_words" | tr -d '+' | tr ' =' '._').log"
  run "${arguments[@]}" > "$log" 2>&1 || true
  if grep -q "^MATCHER TEST PASS" "$log"; then
    echo "pass  $run_words"
  else
    echo "FAIL  $run_words (see $log)"
    failed=1
  fi
done
exit $failed
