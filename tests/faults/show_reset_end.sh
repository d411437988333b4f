#!/usr/bin/env bash
# ============================================================================
# show_reset_end.sh      Reset end test on the apb_regs of 1042762
# ============================================================================
# Runs tests/unit/reset_end_tb.sv on the intact RTL, where it must pass,
# and on a copy with tests/faults/reset_end_old.patch, where STATUS.BUSY must
# stay 1 after a lost end at one offset or more.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/checks/reset_end
patch_file=tests/faults/reset_end_old.patch
models="tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
summary_pattern='^summary: LANES 3 ([0-9]+) reported ([0-9]+) lost ([0-9]+) failed, LANES 6 ([0-9]+) reported ([0-9]+) lost ([0-9]+) failed, BUSY stuck at (.+)$'

fail() {
  echo "FAIL show_reset_end $1"
  exit 1
}

for tool in patch iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -f "$patch_file" ] || fail "missing $patch_file"
[ -f tests/unit/reset_end_tb.sv ] || fail "missing tests/unit/reset_end_tb.sv"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Builds and runs the test on the RTL under $1, logging to $2
run_test() {
  local rtl_root=$1
  local log=$2
  local files
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$rtl_root") || return 1
  iverilog -g2012 -s reset_end_tb -o "$log.vvp" $files $models tests/unit/reset_end_tb.sv > "$log" 2>&1 &&
    timeout 300 vvp -n "$log.vvp" >> "$log" 2>&1
}

# ----------------------------------------------------------------------------
# Intact RTL
# ----------------------------------------------------------------------------
run_test . "$work/intact.log"
grep -q "^PASS reset_end_tb" "$work/intact.log" && ! grep -q "^FAIL" "$work/intact.log" \
  || fail "the test fails on the intact RTL, see $work/intact.log"
summary=$(grep "^summary:" "$work/intact.log") || fail "no summary line, see $work/intact.log"
[[ "$summary" =~ $summary_pattern ]] || fail "unparsed summary: $summary"
[ "${BASH_REMATCH[3]}" -eq 0 ] && [ "${BASH_REMATCH[6]}" -eq 0 ] && [ "${BASH_REMATCH[7]}" = none ] \
  || fail "failed offsets on the intact RTL: $summary"
echo "  $summary"
echo "intact RTL: PASS reset_end_tb"

# ----------------------------------------------------------------------------
# apb_regs of 1042762
# ----------------------------------------------------------------------------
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

run_test "$copy" "$work/old.log"
grep -q "^FAIL reset_end_tb" "$work/old.log" || fail "the test passes on the apb_regs of 1042762, see $work/old.log"
summary=$(grep "^summary:" "$work/old.log") || fail "no summary line, see $work/old.log"
[[ "$summary" =~ $summary_pattern ]] || fail "unparsed summary: $summary"
[[ "${BASH_REMATCH[7]}" =~ offsets\ -?[0-9]+ ]] || fail "no offset with BUSY stuck at 1, see $work/old.log"
echo "  $summary"
echo "apb_regs of 1042762: FAIL reset_end_tb, as required"
echo "PASS show_reset_end"
