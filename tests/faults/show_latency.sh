#!/usr/bin/env bash
# ============================================================================
# show_latency.sh        Latency check on a log with the latency changed
# ============================================================================
#
# Usage: tests/faults/show_latency.sh [DIR]
# DIR holds unit test logs, by default those that tests/unit/run_latency.sh
# leaves in build/checks/latency. They are made first when missing.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

logs=${1:-build/checks/latency}
work=build/checks/faults/latency

fail() {
  echo "FAIL show_latency $1"
  exit 1
}

if ! grep -rqs --include='*.log' 'LATENCY energy_store' "$logs"; then
  tests/unit/run_latency.sh > /dev/null 2>&1 || fail "run_latency.sh does not pass on the unit tests"
fi

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work/intact" "$work/changed" || fail "cannot create $work"
find "$logs" -name '*.log' -exec cp {} "$work/intact/" \;
cp "$work"/intact/*.log "$work/changed/"

# One cycle more in the energy store, as with a fifth pipeline stage
grep -l 'LATENCY energy_store 4' "$work"/changed/*.log > "$work/edited.txt" \
  || fail "no 'LATENCY energy_store 4' line in $logs"
xargs sed -i 's/LATENCY energy_store 4$/LATENCY energy_store 5/' < "$work/edited.txt"

# ----------------------------------------------------------------------------
# Check, intact and changed
# ----------------------------------------------------------------------------
tests/unit/run_latency.sh --logs "$work/intact" > "$work/intact.log" 2>&1 \
  || fail "the latency check fails on the intact logs, see $work/intact.log"

tests/unit/run_latency.sh --logs "$work/changed" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
last=$(tail -n 1 "$work/check.log")

if [ $status -eq 0 ] || [[ "$last" != "FAIL latency"* ]]; then
  fail "the latency check passed with an energy store latency of 5"
fi
if ! grep -qE '^energy_store .* wrong$' "$work/check.log"; then
  fail "the latency check failed, but not on the energy store"
fi
echo "PASS show_latency"
