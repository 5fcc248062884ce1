#!/bin/sh
# Equivalence of a netlist with the RTL:
#   tools/equivalence.sh NETLIST STAGES WORK SOURCE...
# STAGES is the folder that gatesyn's -stages wrote. LIBERTY_FILES and TOP
# come from the Makefile; EQ_PARAMETERS (LANES=2), EQ_BUDGET_S (1800) and
# THREADS (4) may be set. Exit 0 only when eqcheck proves the two equal.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

fail() { echo "FAIL cannot run: $*"; exit 5; }

[ $# -ge 4 ] || { echo "usage: tools/equivalence.sh NETLIST STAGES WORK SOURCE..."; exit 5; }
netlist=$1
stages=$2
work=$3
shift 3
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$stages/hints.lec" ] || fail "no stages in $stages (synthesis without -stages?)"
[ -n "${LIBERTY_FILES:-}" ] || fail "LIBERTY_FILES is not set"
[ -n "${TOP:-}" ] || fail "TOP is not set"
for tool in gatesyn eqcheck; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for source in "$@"; do
  [ -s "$source" ] || fail "no source $source"
done
budget=${EQ_BUDGET_S:-1800}
threads=${THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/eq.log" "$work/eq_report.json" "$work/eqcheck.out"

# Reference from the RTL, scan outputs off
libs=
for lib in $LIBERTY_FILES; do libs="$libs --lib $lib"; done
parameters=
for parameter in ${EQ_PARAMETERS:-LANES=2}; do parameters="$parameters -G $parameter"; done
gatesyn ref --top "$TOP" $libs $parameters --ignore-assertions --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; fail "the reference was not written (log $work/ref.log)"; }
# An x, undriven net or case pragma in the RTL lets the netlist take any value there
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E "^(x|undriven|full_case|parallel_case|z) " "$work/in/ref.findings" | sed 's/^/finding: /'
fi

# Netlist copy, scan outputs off
perl -0pe 's/(module\s+\Q'"$TOP"'\E\s*\()(.*?)(\);)/my ($m, $p, $e) = ($1, $2, $3); $p =~ s{\s*\bscan_out\b\s*,}{}s or $p =~ s{,\s*\bscan_out\b}{}s; "$m$p$e"/se;
          s/^(\s*)output\s*\[15:0\]\s*scan_out\s*;/$1wire [15:0] scan_out;/m' "$netlist" > "$work/in/net.v"
grep -q "wire \[15:0\] scan_out;" "$work/in/net.v" || fail "scan_out was not taken off the netlist"

# Hints of the synthesis run
cp -rl "$stages" "$work/in/stages" 2> /dev/null || cp -r "$stages" "$work/in/stages"

# Job
liblist=$(for lib in $LIBERTY_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$liblist|" -e "s|@HINTS@|'in/stages'|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$root/tools/equivalence.yaml" > "$work/job.yaml"

# Proof
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -v "search is at work" "$work/eqcheck.out" | tail -n 8 | cut -c 1-600
case $status in
  0)
    if ! grep -q '"verdict": *"EQUIVALENT"' "$work/eq_report.json"; then
      echo "FAIL cannot run: exit 0 without EQUIVALENT in $work/eq_report.json"
      exit 5
    fi
    echo "PASS $netlist equals the RTL after reset ($seconds s)" ;;
  1) echo "FAIL $netlist differs from the RTL ($seconds s, report $work/eq_report.json)" ;;
  2) echo "FAIL no answer for $netlist ($seconds s, log $work/eq.log)" ;;
  124) echo "FAIL cannot run: eqcheck ran past $((budget + 300)) s"; status=5 ;;
  *) echo "FAIL cannot run: eqcheck exit $status ($seconds s, log $work/eqcheck.out)" ;;
esac
exit $status
