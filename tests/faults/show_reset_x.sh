#!/usr/bin/env bash
# ============================================================================
# show_reset_x.sh        Reset check on RTL with irq_done not reset
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/checks/faults/reset_x

fail() {
  echo "FAIL show_reset_x $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
cp design.json "$work/" || fail "cannot copy design.json"
python3 - "$work" <<'PYTHON' || fail "cannot copy the RTL"
import json, os, shutil, sys
for name in json.load(open("design.json"))["files"]:
    os.makedirs(os.path.join(sys.argv[1], os.path.dirname(name)), exist_ok=True)
    shutil.copy(name, os.path.join(sys.argv[1], name))
PYTHON

# The interrupt status flop loses its reset, so irq is unknown once the
# interrupt is enabled.
target=$work/rtl/apb_regs.sv
sed -i "0,/^ *irq_done *<= *1'b0;/{/^ *irq_done *<= *1'b0;/d}" "$target"
cmp -s rtl/apb_regs.sv "$target" && fail "no reset of irq_done found in rtl/apb_regs.sv"

# ----------------------------------------------------------------------------
# Check, intact and damaged
# ----------------------------------------------------------------------------
XCHECK_WORK=$work/intact tests/xcheck/run_reset_x.sh > "$work/intact.log" 2>&1 \
  || fail "the reset check fails on the intact RTL, see $work/intact.log"

XCHECK_WORK=$work/check tests/xcheck/run_reset_x.sh --root "$work" > "$work/check.log" 2>&1
status=$?
grep -E '^(output|irq |FAIL)' "$work/check.log"
last=$(tail -n 1 "$work/check.log")

if [ $status -eq 0 ] || [[ "$last" != "FAIL reset_x"* ]]; then
  fail "the reset check passed without the reset of irq_done"
fi
if ! grep -qE '^irq +[0-9]+ +[1-9][0-9]* ' "$work/check.log"; then
  fail "the reset check failed, but not on irq"
fi
echo "PASS show_reset_x"
