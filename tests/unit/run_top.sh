#!/usr/bin/env bash
# ============================================================================
# run_top.sh        Unit tests of the control units and the top level
# ============================================================================
#
# Usage: tests/unit/run_top.sh [TEST ...]
# TEST is apb_cdc_tb, search_control_tb, top_smoke_tb, reset_cross_tb or
# reset_end_tb, all by default.
# TOP_WORK moves the scratch folder (default build/unit_top).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${TOP_WORK:-build/unit_top}
sim=$work/sim
mkdir -p "$sim"

models="tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
if [ -f design.json ]; then
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  design=$(ls rtl/*.sv)
fi

declare -A sources
sources[apb_cdc_tb]="rtl/apb_regs.sv rtl/cdc_handshake.sv rtl/sync_2ff.sv rtl/reset_sync.sv"
sources[search_control_tb]="rtl/search_control.sv"
sources[top_smoke_tb]="$design $models"
sources[reset_cross_tb]="$design $models"
sources[reset_end_tb]="$design $models"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(apb_cdc_tb search_control_tb top_smoke_tb reset_cross_tb reset_end_tb)
fi

passed=0
failed=0

# A run passes when the simulator exits with 0, the testbench's last verdict
# is PASS and no assertion fired. Icarus reports a failed assertion without
# changing its exit code, so the log is searched as well.
for name in "${tests[@]}"; do
  if [ -z "${sources[$name]+set}" ]; then
    echo "FAIL $name: unknown test"
    failed=$((failed + 1))
    continue
  fi
  log=$sim/$name.log
  start=$(date +%s)
  iverilog -g2012 -s "$name" -o "$sim/$name.vvp" ${sources[$name]} "tests/unit/$name.sv" > "$log" 2>&1 &&
    timeout 120 vvp -n "$sim/$name.vvp" >> "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  if [ $rc -eq 0 ] && [[ "$last" == "PASS $name" ]] && ! grep -qE '^ERROR: |Assertion failed' "$log"; then
    echo "PASS $name (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (${seconds} s, see $log)"
    grep -m 5 -E '^FAIL|^ERROR' "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
