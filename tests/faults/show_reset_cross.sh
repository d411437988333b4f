#!/usr/bin/env bash
# ============================================================================
# show_reset_cross.sh    Reset crossing test on the crossings of 44082c2
# ============================================================================
# Runs tests/unit/reset_cross_tb.sv on the intact RTL, where it must pass,
# and on a copy with tests/faults/reset_cross_old.patch, where it must fail
# on inputs of both sides' registers that change between clock edges.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/checks/reset_cross
patch_file=tests/faults/reset_cross_old.patch
models="tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v"

fail() {
  echo "FAIL show_reset_cross $1"
  exit 1
}

for tool in patch iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -f "$patch_file" ] || fail "missing $patch_file"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Builds and runs the test on the RTL under $1, logging to $2
run_test() {
  local rtl_root=$1
  local log=$2
  local files
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$rtl_root") || return 1
  iverilog -g2012 -s reset_cross_tb -o "$log.vvp" $files $models tests/unit/reset_cross_tb.sv > "$log" 2>&1 &&
    timeout 300 vvp -n "$log.vvp" >> "$log" 2>&1
}

# ----------------------------------------------------------------------------
# Intact RTL
# ----------------------------------------------------------------------------
run_test . "$work/intact.log"
grep -q "^PASS reset_cross_tb" "$work/intact.log" && ! grep -q "^FAIL" "$work/intact.log" \
  || fail "the test fails on the intact RTL, see $work/intact.log"
echo "intact RTL: PASS reset_cross_tb"

# ----------------------------------------------------------------------------
# Crossings of 44082c2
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
grep -q "^FAIL reset_cross_tb" "$work/old.log" || fail "the test passes on the crossings of 44082c2, see $work/old.log"
summary=$(grep "monitored changes" "$work/old.log") || fail "no summary line, see $work/old.log"
read -r clk_count pclk_count < <(echo "$summary" | sed -E 's/.* ([0-9]+) between clk edges, ([0-9]+) between pclk edges$/\1 \2/')
[[ "$clk_count" =~ ^[0-9]+$ && "$pclk_count" =~ ^[0-9]+$ ]] || fail "unparsed summary: $summary"
[ "$clk_count" -gt 0 ] || fail "no clk input changed between edges, see $work/old.log"
[ "$pclk_count" -gt 0 ] || fail "no pclk input changed between edges, see $work/old.log"
echo "  $summary"
echo "crossings of 44082c2: FAIL reset_cross_tb, as required"
echo "PASS show_reset_cross"
