#!/usr/bin/env bash
# ============================================================================
# show_reset_order.sh    Reset order test on the apb_regs of c31b458
# ============================================================================
# Runs tests/unit/run_reset_order.sh on the intact RTL, where it must pass,
# and on a copy with tests/faults/reset_order_old.patch, where rst_n after
# presetn must miss the end with code 3 in both modes at both LANES.
# ORDER_WORK moves the scratch folder (default build/checks/reset_order).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${ORDER_WORK:-build/checks/reset_order}
patch_file=tests/faults/reset_order_old.patch
summary_pattern='^ *summary: LANES ([0-9]+), (functional|capture) mode, (rst_n alone|presetn then rst_n), ([0-9]+) trials, ([0-9]+) failed, .*, failed readings: (.+)$'

fail() {
  echo "FAIL show_reset_order $1"
  exit 1
}

for tool in patch python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -f "$patch_file" ] || fail "missing $patch_file"
[ -x tests/unit/run_reset_order.sh ] || fail "missing tests/unit/run_reset_order.sh"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Intact RTL
# ----------------------------------------------------------------------------
ORDER_WORK="$work/intact" tests/unit/run_reset_order.sh > "$work/intact.log" 2>&1
status=$?
cat "$work/intact.log"
[ $status -eq 0 ] || fail "the test does not pass on the intact RTL (exit code $status), see $work/intact.log"
[ "$(grep -cE "$summary_pattern" "$work/intact.log")" -eq 8 ] || fail "8 summary lines expected, see $work/intact.log"
echo "intact RTL: PASS reset_order_tb"

# ----------------------------------------------------------------------------
# apb_regs of c31b458
# ----------------------------------------------------------------------------
# The test gives exit code 1 for a failed trial with every summary read, and
# 2 for a broken run.
copy=$work/old
mkdir -p "$copy" || fail "cannot create $copy"
python3 - "$copy" <<'PYTHON' || fail "cannot copy the RTL"
import json, os, shutil, sys
for name in json.load(open("design.json"))["files"]:
    os.makedirs(os.path.join(sys.argv[1], os.path.dirname(name)), exist_ok=True)
    shutil.copy(name, os.path.join(sys.argv[1], name))
PYTHON
patch -p1 -d "$copy" < "$patch_file" > "$work/patch.log" 2>&1 \
  || fail "$patch_file does not apply, see $work/patch.log"
diff -rq rtl "$copy/rtl" > /dev/null && fail "$patch_file left the RTL unchanged"

ORDER_WORK="$work/old_run" ORDER_RTL="$copy" tests/unit/run_reset_order.sh > "$work/old.log" 2>&1
status=$?
cat "$work/old.log"
[ $status -eq 1 ] || fail "exit code $status instead of 1 on the apb_regs of c31b458, see $work/old.log"

summaries=0
while read -r line; do
  [[ "$line" =~ $summary_pattern ]] || fail "unparsed summary: $line"
  summaries=$((summaries + 1))
  where="LANES ${BASH_REMATCH[1]}, ${BASH_REMATCH[2]} mode"
  if [ "${BASH_REMATCH[3]}" = "presetn then rst_n" ]; then
    [ "${BASH_REMATCH[5]}" -gt 0 ] && [ "${BASH_REMATCH[6]}" != none ] \
      || fail "no failed trial after presetn at $where"
  else
    [ "${BASH_REMATCH[5]}" -eq 0 ] || fail "the control with rst_n alone fails at $where"
  fi
done < <(grep '^ *summary:' "$work/old.log")
[ $summaries -eq 8 ] || fail "$summaries summary lines instead of 8, see $work/old.log"
echo "apb_regs of c31b458: FAIL reset_order_tb, as required"
echo "PASS show_reset_order"
