#!/usr/bin/env bash
# ============================================================================
# run_bench.sh      Builds and runs every testbench run with Verilator
# ============================================================================
# Usage: tb/run_bench.sh [TEST ...]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${BENCH_WORK:-build/bench/run}
mkdir -p "$work"

runs=(
  "+test=workload"
  "+test=reps4"
  "+test=stalls +seed=2"
  "+test=reps16"
  "+test=freq_rate"
  "+test=missed_strobe"
  "+test=parity"
  "+test=timeout_stop"
  "+test=apb_reset"
  "+test=reset_min +seed=3"
  "+test=strobe_late1 +then=strobe_early1"
  "+test=strobe_step_early +then=strobe_early2"
)

# The apb_reset run begins with a power-up in test mode with the clocks
# stopped. It runs again from flip-flops and memories that power up all ones
# and at random, which the build allows with --x-initial unique.
powerups=(
  "+verilator+rand+reset+1"
  "+verilator+rand+reset+2 +verilator+seed+1"
  "+verilator+rand+reset+2 +verilator+seed+2"
  "+verilator+rand+reset+2 +verilator+seed+3"
)
for powerup in "${powerups[@]}"; do
  runs+=("+test=apb_reset $powerup")
done

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------
# RTL_FILES replaces the list of design.json, for a stand-in top
if [ -n "${RTL_FILES:-}" ]; then
  rtl=$RTL_FILES
elif [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl="$(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
echo "building testbench"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
       -j 2 --Mdir "$work/obj_dir" --top-module cell_searcher_tb -o cell_searcher_tb \
       $rtl tests/models/*.v tb/cell_searcher_tb.sv > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
total_start=$(date +%s.%N)

for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ $# -gt 0 ] && [[ ! " $* " == *" $name "* ]]; then
    continue
  fi
  case "$run" in
    *rand+reset+1*)      name="$name/ones" ;;
    *verilator+seed+*)   name="$name/random${run##*+verilator+seed+}" ;;
  esac

  log="$work/${name//\//_}.log"
  start=$(date +%s.%N)
  # PLUSARGS goes before the clock period, which the sign-off tool also adds last
  "$work/obj_dir/cell_searcher_tb" $run ${PLUSARGS:-} +period_ns=13.333 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the Verilator summary follows $finish, so judge the last bench line
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-14s %-4s %6.2f s\n" "$name" "$result" "$seconds"
  if [ $result = FAIL ]; then
    grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /'
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done

total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total %.2f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
