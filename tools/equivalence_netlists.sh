#!/bin/sh
# Equivalence of the routed netlist with the synthesized one, register by register
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

fail() { echo "FAIL cannot run: $*"; exit 5; }

[ $# -eq 3 ] || { echo "usage: tools/equivalence_netlists.sh GOLDEN CANDIDATE WORK"; exit 5; }
golden=$1
candidate=$2
work=$3
[ -s "$golden" ] || fail "no golden netlist $golden"
[ -s "$candidate" ] || fail "no candidate netlist $candidate"
[ -n "${LIBERTY_FILES:-}" ] || fail "LIBERTY_FILES is not set"
[ -n "${TOP:-}" ] || fail "TOP is not set"
for tool in eqcheck perl python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
budget=${EQ_BUDGET_S:-900}
threads=${THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/eq.log" "$work/eq_report.json" "$work/eqcheck.out"

# Scan outputs off both netlists
drop_scan_out() {
  perl -0pe 's/(module\s+\Q'"$TOP"'\E\s*\()(.*?)(\);)/my ($m, $p, $e) = ($1, $2, $3); $p =~ s{\s*\bscan_out\b\s*,}{}s or $p =~ s{,\s*\bscan_out\b}{}s; "$m$p$e"/se;
            s/^(\s*)output\s*\[15:0\]\s*scan_out\s*;/$1wire [15:0] scan_out;/m' "$1" > "$2"
  grep -q "wire \[15:0\] scan_out;" "$2" || fail "scan_out was not taken off $1"
}
drop_scan_out "$golden" "$work/in/golden.v"
drop_scan_out "$candidate" "$work/in/candidate_scan.v"

# Lockup latches and physical cells of the candidate
# A lockup latch has no partner in the golden, and eqcheck will not pair the scan flop it feeds.
# Where only scan inputs read the latch, the copy takes it as a buffer from D to Q:
# with scan_en at 0 no flop reads SI, so the latch is unobservable either way.
perl "$root/tools/equivalence_candidate.pl" "$work/in/candidate_scan.v" "$work/in/candidate.v" \
  || fail "the candidate copy was not written"
rm -f "$work/in/candidate_scan.v"

# Job
liblist=$(for lib in $LIBERTY_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$liblist|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$root/tools/equivalence_netlists.yaml" > "$work/job.yaml"

# Proof
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -v "search is at work" "$work/eqcheck.out" | tail -n 8 | cut -c 1-600
case $status in
  0)
    # A pass must pair every flip-flop and drop no instance; clock gates stand for enables and go unpaired
    [ -s "$work/eq_report.json" ] || fail "exit 0 without $work/eq_report.json"
    gates=$(grep -c "^[[:space:]]*ICGx" "$work/in/golden.v" || true)
    cloned=$(grep -c "^[[:space:]]*ICGx" "$work/in/candidate.v" || true)
    python3 - "$work/eq_report.json" "$gates" "$cloned" << 'EOF' || exit 5
import json
import sys
report = json.load(open(sys.argv[1]))
problems = []
if report.get("verdict") != "EQUIVALENT":
    problems.append(f"verdict {report.get('verdict')}")
registers = report.get("registers", {})
gates = [int(sys.argv[2]), int(sys.argv[3])]
unpaired = registers.get("unpaired", [None, None])
stores = report.get("counted", {}).get("stores", [0, 0])
if None in unpaired or unpaired[0] > gates[0] or unpaired[1] > gates[1] \
        or registers.get("paired", 0) + unpaired[0] != stores[0]:
    problems.append(f"registers {registers}, clock gates {gates}, stores {stores}")
if report.get("counted", {}).get("instances_dropped") != [0, 0]:
    problems.append(f"instances dropped {report.get('counted', {}).get('instances_dropped')}")
comparison = report.get("comparison", {})
if not comparison.get("compare_points_compared") or \
        comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    problems.append(f"compare points {comparison}")
if problems:
    print("FAIL cannot run: exit 0, but the report shows " + "; ".join(problems))
    sys.exit(1)
print(f"registers paired {registers['paired']}, clock gates unpaired {unpaired[0]} (golden) and {unpaired[1]} (candidate), "
      f"compare points {comparison['compare_points_compared']}")
EOF
    echo "PASS $candidate equals $golden register by register ($seconds s)" ;;
  1) echo "FAIL $candidate differs from $golden ($seconds s, report $work/eq_report.json)" ;;
  2)
    # A difference found where the cone holds registers without partner (copied clock gates) ends without a
    # verdict; it is reported as a difference at that point, which fails the check as no answer would.
    # eqcheck 0.14 names the point in the reason's detail or, on its last runs, only among the diagnosis's
    # failing points, where a port is one that keeps its name on both sides.
    point=$(python3 -c 'import json, re, sys
report = json.load(open(sys.argv[1]))
reasons = report.get("reasons") or [{}]
point = ""
if reasons[0].get("code") == "unmatched-registers":
    match = re.match(r"(\S+) differs", reasons[0].get("detail", ""))
    if match:
        point = match.group(1)
    else:
        for failing in (report.get("diagnosis") or {}).get("failing") or []:
            name = failing.get("golden", "")
            if name and name == failing.get("candidate") and re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
                point = name
                break
print(point)' "$work/eq_report.json" 2> /dev/null || true)
    if [ -n "$point" ]; then
      echo "FAIL $candidate differs from $golden at $point, found with registers that no name pairs and not proved ($seconds s, report $work/eq_report.json)"
      status=1
    else
      echo "FAIL no answer for $candidate ($seconds s, log $work/eq.log)"
    fi ;;
  124) echo "FAIL cannot run: eqcheck ran past $((budget + 300)) s"; status=5 ;;
  *) echo "FAIL cannot run: eqcheck exit $status ($seconds s, log $work/eqcheck.out)" ;;
esac
exit $status
