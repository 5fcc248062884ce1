#!/bin/sh
# Build and run the top-level testbench.
#   tools/bench_sim.sh                 every run in Verilator, as sign-off runs them
#   tools/bench_sim.sh "+test=pan +seed=2" +test=still
#                                      the given runs in Verilator
#   tools/bench_sim.sh --poppy SEED +test=still
#                                      one run in the four-state simulator, on BENCH_THREADS threads (4)
set -e
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-/tmp/harebell_bench}
# Core clock period in ns: the 1.475 GHz grade unless BENCH_PERIOD_NS gives another grade's
period=${BENCH_PERIOD_NS:-0.6779}
# Lane count of the testbench and the design: the built 2 unless BENCH_LANES gives 4
lanes=${BENCH_LANES:++define+BENCH_LANES=$BENCH_LANES}
runs="+test=workload
+test=still
+test=pan +seed=2
+test=large +seed=3
+test=noise +seed=4
+test=temporal +seed=5
+test=edges +seed=6
+test=refill
+test=core_reset +seed=2
+test=fabric_reset +seed=3
+test=ring_panel_reset +seed=4
+test=commits +seed=5"

# RTL files in design.json order, then the bench; BENCH_DESIGN names another design file (a patched copy)
# whose RTL and bench files are taken instead
mkdir -p "$build"
if [ -n "${BENCH_DESIGN:-}" ]; then
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    "$BENCH_DESIGN" > "$build/files.f"
else
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"
  cat tb/files.f >> "$build/files.f"
fi

if [ "$1" = "--poppy" ]; then
  seed=$2
  shift 2
  exec poppy sim -f "$build/files.f" --top splitter_tb --seed "$seed" --threads "${BENCH_THREADS:-4}" \
    --build-threads "${BENCH_THREADS:-4}" ${BENCH_LANES:+-D BENCH_LANES=$BENCH_LANES} "$@" +period_ns=$period
fi

verilator --binary --timing -j "${BENCH_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module splitter_tb $lanes \
  -f "$build/files.f" -Mdir "$build/obj" -o splitter_tb > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# Each argument is one run's plusargs; without any, a patched copy's design file gives its own runs
if [ $# -eq 0 ] && [ -n "${BENCH_DESIGN:-}" ]; then
  runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$BENCH_DESIGN")
fi
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
fi
echo "$runs" | while read -r plusargs; do
  log="$build/$(echo "$plusargs" | tr -d '+' | tr ' =/' '_,-').log"
  start=$(date +%s.%N)
  "$build/obj/splitter_tb" $plusargs +period_ns=$period > "$log" 2>&1 || true
  finish=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  figures=$(grep "^FIGURE" "$log" | tr '\n' ' ')
  printf '%-24s %6.1f s  %s  %s\n' "$plusargs" "$(echo "$finish - $start" | bc)" "$verdict" "$figures"
  grep "BENCH FAIL" "$log" | head -6
done
