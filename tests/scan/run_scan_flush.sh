#!/usr/bin/env bash
# ============================================================================
# run_scan_flush.sh      Scan flush of every chain on a netlist
# ============================================================================
#
# Usage: tests/scan/run_scan_flush.sh [NETLIST [CHAIN_REPORT]]
# NETLIST is a Verilog netlist or an OpenROAD database (.odb), by default
# build/cell_searcher/final.v. CHAIN_REPORT defaults to scan_chains.rpt
# beside it. SCAN_WORK moves the scratch folder (default build/checks/scan).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/cell_searcher/final.v}
report=${2:-$(dirname "$netlist")/scan_chains.rpt}
work=${SCAN_WORK:-build/checks/scan}

fail() {
  echo "FAIL scan_flush $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$model" ] || fail "missing cell model $model"
done
sram_model=tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
[ -f "$sram_model" ] || fail "missing $sram_model"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$report" ] || fail "missing chain report $report"

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/scan_flush.vvp" "$work/build.log" "$work/sim.log"

# ----------------------------------------------------------------------------
# Netlist from a database
# ----------------------------------------------------------------------------
if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "missing tool openroad"
  verilog=$work/$(basename "$netlist" .odb).v
  rm -f "$verilog"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$verilog" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $netlist, see $work/write_netlist.log"
  [ -s "$verilog" ] || fail "no netlist written from $netlist"
  netlist=$verilog
fi

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
# Lines of the form "chain 3  clk      190 flops", one for each of the eight
# chains
plan=$(awk '
  NF == 0 { next }
  $1 == "chain" && NF == 5 && $2 ~ /^[0-7]$/ && $4 ~ /^[0-9]+$/ && $5 == "flops" {
    if ($2 in seen) { print "duplicate chain " $2; bad = 1; next }
    seen[$2] = 1
    printf " +clock%d=%s +length%d=%d", $2, $3, $2, $4
    next
  }
  { print "unreadable line: " $0; bad = 1 }
  END {
    for (chain = 0; chain < 8; chain++) if (!(chain in seen)) { print "no chain " chain; bad = 1 }
    exit bad
  }' "$report") || fail "chain report $report: $(echo "$plan" | grep -v '^ +clock' | head -3 | tr '\n' ' ')"

# Every flip-flop is a scan flip-flop and sits in one of the chains
chained=$(awk '$1 == "chain" { total += $4 } END { print total + 0 }' "$report")
scan_flops=$(grep -cE '^\s*sky130_fd_sc_hd__se?df[a-z]+_[0-9]+\s' "$netlist")
plain_flops=$(grep -cE '^\s*sky130_fd_sc_hd__e?df[a-z]+_[0-9]+\s' "$netlist")
echo "netlist $netlist: $scan_flops scan flip-flops, $plain_flops others; chains hold $chained"
[ "$plain_flops" -eq 0 ] || fail "$plain_flops flip-flops without scan in $netlist"
[ "$scan_flops" -eq "$chained" ] || fail "$scan_flops scan flip-flops but the chains hold $chained"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Functional cell models with a unit clock-to-output delay keep the zero-delay
# clock tree free of races.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_flush_tb -o "$work/scan_flush.vvp" \
  tests/scan/scan_flush_tb.sv "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$sram_model" > "$work/build.log" 2>&1 \
  || fail "iverilog could not build the netlist, see $work/build.log"

# shellcheck disable=SC2086
timeout 1200 vvp -n "$work/scan_flush.vvp" $plan > "$work/sim.log" 2>&1
status=$?
grep -vE '^(PASS|FAIL) scan_flush|\$finish called' "$work/sim.log"
verdict=$(grep -E '^(PASS|FAIL) scan_flush' "$work/sim.log" | tail -1)

if [ $status -ne 0 ]; then
  fail "simulation exited with status $status, see $work/sim.log"
fi
if [ "$verdict" != "PASS scan_flush" ] || grep -qE '^ERROR' "$work/sim.log"; then
  fail "${verdict#FAIL scan_flush: }, see $work/sim.log"
fi
echo "PASS scan_flush"
