#!/bin/sh
# Build and run the top-level testbench.
#   tools/bench_sim.sh                 every run in Verilator, as sign-off runs them
#   tools/bench_sim.sh +test=still     one run in Verilator
#   tools/bench_sim.sh --poppy SEED +test=still
#                                      one run in the four-state simulator
set -e
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-/tmp/harebell_bench}
period=0.6779
runs="+test=workload
+test=still
+test=pan
+test=large
+test=noise
+test=temporal
+test=edges
+test=refill
+test=core_reset
+test=fabric_reset
+test=ring_panel_reset
+test=commits"

# RTL files in design.json order, then the bench
mkdir -p "$build"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"
cat tb/files.f >> "$build/files.f"

if [ "$1" = "--poppy" ]; then
  seed=$2
  shift 2
  exec poppy sim -f "$build/files.f" --top splitter_tb --seed "$seed" "$@" +period_ns=$period
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module splitter_tb \
  -f "$build/files.f" -Mdir "$build/obj" -o splitter_tb > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

if [ $# -gt 0 ]; then
  runs="$*"
fi
echo "$runs" | while read -r plusargs; do
  log="$build/$(echo "$plusargs" | tr -d '+' | tr ' =' '_,').log"
  start=$(date +%s.%N)
  "$build/obj/splitter_tb" $plusargs +period_ns=$period > "$log" 2>&1 || true
  finish=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  figures=$(grep "^FIGURE" "$log" | tr '\n' ' ')
  printf '%-24s %6.1f s  %s  %s\n' "$plusargs" "$(echo "$finish - $start" | bc)" "$verdict" "$figures"
  grep "BENCH FAIL" "$log" | head -6
done
