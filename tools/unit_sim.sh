#!/bin/sh
# Runs the unit benches of tests/unit in Verilator and in Poppy.
# Usage: tools/unit_sim.sh [BENCH...]   (default: every bench)
# RTL_DIR selects another copy of the RTL, for a run against a broken design.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-/tmp/unit_sim.$$}
mkdir -p "$work"

# A run passes when it printed BENCH PASS and no BENCH FAIL.
check() {
  if grep -q "^BENCH PASS" "$1" && ! grep -q "BENCH FAIL" "$1"; then
    echo "pass"
  else
    grep "BENCH FAIL" "$1" | head -5
    echo "FAIL (log in $1)"
    status=1
  fi
}

benches=${*:-"tb_axi_read tb_frame_writer tb_panel tb_ring"}
status=0

for bench in $benches; do
  list="$work/$bench.f"
  case $bench in
    tb_axi_read) units="axi_read" ;;
    tb_frame_writer) units="axi_read axi_write frame_writer" ;;
    tb_panel) units="panel_fifo panel_out panel_reader regfile_128x64" ;;
    tb_ring) units="ring_node pass_control" ;;
    *) units="" ;;
  esac
  : > "$list"
  for unit in $units sync_bit clock_gate; do
    echo "$rtl/$unit.sv" >> "$list"
  done
  ls "$rtl"/memories/*.sv >> "$list"
  echo "$root/tests/unit/$bench.sv" >> "$list"

  echo "== $bench: verilator"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
       -Mdir "$work/$bench.obj" -o "$bench" -f "$list" > "$work/$bench.build.log" 2>&1; then
    "$work/$bench.obj/$bench" > "$work/$bench.verilator.log" 2>&1
    check "$work/$bench.verilator.log"
  else
    tail -n 20 "$work/$bench.build.log"
    status=1
  fi

  echo "== $bench: poppy"
  (cd "$work" && poppy sim -f "$list" --top "$bench" --seed 1 > "$work/$bench.poppy.log" 2>&1)
  check "$work/$bench.poppy.log"
done

exit $status
