#!/usr/bin/env bash
# ============================================================================
# run_pass.sh       Unit tests of the pass datapath
# ============================================================================
#
# Usage: tests/unit/run_pass.sh
# PASS_WORK moves the scratch folder (default build/unit_pass).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${PASS_WORK:-build/unit_pass}
vectors=$work/vectors
sim=$work/sim
mkdir -p "$sim"

models="tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
pass_rtl="rtl/lane_scheduler.sv rtl/nsss_lane.sv rtl/zc_rom.sv rtl/energy_store.sv
          rtl/peak_picker.sv rtl/sram_256x32.sv rtl/clock_gate.sv"

passed=0
failed=0

# A run passes when the simulator exits with 0, the testbench's verdict is
# PASS and no assertion fired. Icarus reports a failed assertion without
# changing its exit code, so the log is searched as well.
verdict() {
  local name=$1
  local log=$2
  local rc=$3
  local last
  last=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  grep -E '^(LATENCY|PASS_CYCLES|PASS_LANE_CYCLES|record|updates|distance)' "$log" | sed 's/^/  /'
  if [ "$rc" -eq 0 ] && [[ "$last" == PASS* ]] && ! grep -qE '^ERROR: |Assertion failed' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
if ! python3 tests/unit/gen_lane_vectors.py "$vectors"; then
  echo "FAIL vector generation"
  exit 1
fi

# ----------------------------------------------------------------------------
# energy_store_tb
# ----------------------------------------------------------------------------
log=$sim/energy_store_tb.log
iverilog -g2012 -s energy_store_tb -o "$sim/energy_store_tb.vvp" \
  rtl/energy_store.sv rtl/sram_256x32.sv $models tests/unit/energy_store_tb.sv > "$log" 2>&1 &&
  timeout 60 vvp -n "$sim/energy_store_tb.vvp" >> "$log" 2>&1
verdict energy_store_tb "$log" $?

# With forwarding forced off the same checks must fail
log=$sim/energy_store_tb_no_forwarding.log
timeout 60 vvp -n "$sim/energy_store_tb.vvp" +break_forwarding > "$log" 2>&1
rc=$?
if [ "$rc" -ne 0 ] && grep -qE '^FAIL' "$log" && grep -qE '^ERROR sum|^ERROR word' "$log"; then
  echo "PASS energy_store_tb without forwarding fails as expected"
  passed=$((passed + 1))
else
  echo "FAIL energy_store_tb passed without forwarding (see $log)"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# lane_tb
# ----------------------------------------------------------------------------
log=$sim/lane_tb.log
iverilog -g2012 -s lane_tb -o "$sim/lane_tb.vvp" \
  rtl/nsss_lane.sv rtl/zc_rom.sv tests/unit/lane_tb.sv > "$log" 2>&1 &&
  timeout 60 vvp -n "$sim/lane_tb.vvp" +vectors="$vectors" >> "$log" 2>&1
verdict lane_tb "$log" $?

# ----------------------------------------------------------------------------
# pass_tb, small ranges for every lane count
# ----------------------------------------------------------------------------
for lanes in 3 4 5 6; do
  log=$sim/pass_tb_small_L$lanes.log
  iverilog -g2012 -s pass_tb -P pass_tb.LANES=$lanes -o "$sim/pass_tb_L$lanes.vvp" \
    $pass_rtl $models tests/unit/pass_tb.sv > "$log" 2>&1 &&
    timeout 60 vvp -n "$sim/pass_tb_L$lanes.vvp" +case="$vectors/small" >> "$log" 2>&1
  verdict "pass_tb small range, LANES $lanes" "$log" $?
done

# ----------------------------------------------------------------------------
# pass_tb, full range with four lanes
# ----------------------------------------------------------------------------
# Verilator, because the 67,000-cycle pass takes Icarus close to 20 s
log=$sim/pass_tb_full_L4.log
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pass_tb -GLANES=4 --Mdir "$sim/obj_pass_L4" -o pass_tb \
  $pass_rtl $models tests/unit/pass_tb.sv > "$log" 2>&1 &&
  timeout 60 "$sim/obj_pass_L4/pass_tb" +case="$vectors/full" >> "$log" 2>&1
verdict "pass_tb full range, LANES 4" "$log" $?

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "PASS run_pass: $passed of $passed"
  exit 0
fi
echo "FAIL run_pass: $failed of $((passed + failed)) failed"
exit 1
