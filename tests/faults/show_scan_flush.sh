#!/usr/bin/env bash
# ============================================================================
# show_scan_flush.sh     Scan flush on a netlist with one chain cut
# ============================================================================
#
# Usage: tests/faults/show_scan_flush.sh [NETLIST [CHAIN_REPORT]]
# NETLIST (Verilog or .odb) defaults to the stand-in's placed database
# build/flow_dev/cell_searcher/place.odb, CHAIN_REPORT to scan_chains.rpt
# beside it.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/flow_dev/cell_searcher/place.odb}
report=${2:-$(dirname "$netlist")/scan_chains.rpt}
work=build/checks/faults/scan_flush

fail() {
  echo "FAIL show_scan_flush $1"
  exit 1
}

[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$report" ] || fail "missing chain report $report"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------
if [[ "$netlist" == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/intact.v" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $netlist"
else
  cp "$netlist" "$work/intact.v" || fail "cannot copy $netlist"
fi

# The first scan input that is fed by another flip-flop is tied low, which
# cuts one chain in the middle.
python3 - "$work/intact.v" "$work/cut.v" <<'PYTHON' || fail "no chain to cut in $netlist"
import re, sys
text = open(sys.argv[1]).read()
cut, count = re.subn(r"\.SCD\((?!\s*scan_in)[^()]*\)", ".SCD(1'b0)", text, count=1)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(cut)
PYTHON

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
SCAN_WORK=$work/check tests/scan/run_scan_flush.sh "$work/cut.v" "$report" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
last=$(tail -n 1 "$work/check.log")
broken=$(grep -c '^clk+pclk .* not found$' "$work/check.log")

if [ $status -eq 0 ] || [[ "$last" != "FAIL scan_flush"* ]]; then
  fail "the scan flush passed on a cut chain"
fi
if [ "$broken" -ne 1 ]; then
  fail "expected one chain not found, saw $broken"
fi
echo "PASS show_scan_flush"
