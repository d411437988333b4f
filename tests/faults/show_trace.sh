#!/usr/bin/env bash
# ============================================================================
# show_trace.sh          Trace check on RTL with datapath bits damaged
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/checks/trace/faults

# Patch and the boundary that must fail on it
faults=(
  "term_im  fft256"
  "freq_low nco"
)

fail() {
  echo "FAIL show_trace $1"
  exit 1
}

command -v patch > /dev/null || fail "missing tool patch"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Intact RTL
# ----------------------------------------------------------------------------
TRACE_WORK=$work/intact/run tests/trace/run_trace.sh > "$work/intact.log" 2>&1
[ "$(tail -n 1 "$work/intact.log")" = "PASS trace" ] \
  || fail "the trace check fails on the intact RTL, see $work/intact.log"
echo "intact RTL: PASS trace"

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
for fault in "${faults[@]}"; do
  read -r name boundary <<< "$fault"
  patch_file=tests/faults/trace_$name.patch
  copy=$work/$name/rtl_copy
  [ -f "$patch_file" ] || fail "missing $patch_file"

  mkdir -p "$copy" || fail "cannot create $copy"
  python3 - "$copy" <<'PYTHON' || fail "cannot copy the RTL"
import json, os, shutil, sys
for name in json.load(open("design.json"))["files"]:
    os.makedirs(os.path.join(sys.argv[1], os.path.dirname(name)), exist_ok=True)
    shutil.copy(name, os.path.join(sys.argv[1], name))
PYTHON
  patch -p1 -d "$copy" < "$patch_file" > "$work/$name/patch.log" 2>&1 \
    || fail "$patch_file does not apply, see $work/$name/patch.log"
  if diff -rq rtl "$copy/rtl" > /dev/null; then
    fail "$patch_file left the RTL unchanged"
  fi

  TRACE_WORK=$work/$name/run tests/trace/run_trace.sh --rtl "$copy" > "$work/$name.log" 2>&1
  status=$?
  last=$(tail -n 1 "$work/$name.log")

  echo "== $patch_file"
  grep -E "^(boundary|capture|product_p|fft256|trial_peak|refine|nco|rotated|fft16|peak|record) " \
    "$work/$name.log"
  echo "$last"

  if [ $status -eq 0 ] || [[ "$last" != "FAIL trace"* ]]; then
    fail "the trace check passed with $patch_file"
  fi
  grep -qE "^$boundary +.*!" "$work/$name.log" \
    || fail "the trace check failed with $patch_file, but not on $boundary, see $work/$name.log"
done

echo "PASS show_trace"
