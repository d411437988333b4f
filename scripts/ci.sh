#!/usr/bin/env bash
# ============================================================================
# ci.sh                  Checks run on every landing
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
names=()

verdict() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $log_dir/$name.log)"
    tail -15 "$log_dir/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Function checks of the sign-off command, beside the flow
signoff run signoff/cell_searcher.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff_ci > "$log_dir/signoff_function.log" 2>&1 &
function_job=$!

# The bench's apb_reset run at RTL, from power-up states of zeros, all ones
# and three random draws
BENCH_WORK=build/bench/powerup timeout 3600 tb/run_bench.sh apb_reset > "$log_dir/bench_powerup.log" 2>&1 &
powerup_job=$!

# Flow through global placement with its own checks
timeout 5400 make ci-flow > "$log_dir/ci_flow.log" 2>&1
verdict ci_flow $?

# Scan shift through every chain, and no unknown control output after reset,
# on the placed netlist
timeout 1800 tests/scan/run_scan_flush.sh build/cell_searcher/global.odb \
  build/cell_searcher/scan_chains.rpt > "$log_dir/scan_flush.log" 2>&1
verdict scan_flush $?
timeout 1800 tests/xcheck/run_reset_x.sh build/cell_searcher/global.odb \
  > "$log_dir/reset_x_netlist.log" 2>&1
verdict reset_x_netlist $?

# Constraints and taps on the placed database
timeout 3600 signoff run signoff/cell_searcher.toml --early build/cell_searcher/global.odb -j 6 \
  > "$log_dir/signoff_early.log" 2>&1
status=$?
grep -q "^SIGNOFF PARTIAL" "$log_dir/signoff_early.log" || status=1
verdict signoff_early $status

# Own unit checks: memory latencies, control units, reset values
timeout 1800 tests/unit/run_latency.sh > "$log_dir/latency.log" 2>&1
verdict latency $?
timeout 1800 tests/faults/show_latency.sh > "$log_dir/latency_fault.log" 2>&1
verdict latency_fault $?
timeout 1800 tests/unit/run_top.sh > "$log_dir/control_units.log" 2>&1
verdict control_units $?
timeout 600 tests/xcheck/run_reset_x.sh > "$log_dir/reset_x.log" 2>&1
verdict reset_x $?

# Unit boundaries against the model, and the check on two planted faults
timeout 1800 tests/trace/run_trace.sh > "$log_dir/trace.log" 2>&1
verdict trace $?
timeout 1800 tests/faults/show_trace.sh > "$log_dir/trace_fault.log" 2>&1
verdict trace_fault $?

# Either reset alone at random phases across a command and an end, on the
# intact RTL and on the crossings of 44082c2, where it must fail
timeout 1800 tests/faults/show_reset_cross.sh > "$log_dir/reset_cross_fault.log" 2>&1
verdict reset_cross_fault $?

# presetn alone at each clk offset around the timeout end of a search, on the
# intact RTL and on the apb_regs of 1042762, where BUSY must stay 1
timeout 1800 tests/faults/show_reset_end.sh > "$log_dir/reset_end_fault.log" 2>&1
verdict reset_end_fault $?

# rst_n alone after presetn alone during a search, from 0 pclk cycles after a
# read of BUSY 1, in the functional and capture modes at LANES 3 and 6, on the
# intact RTL and on the apb_regs of c31b458, where the end with code 3 is lost
timeout 1800 tests/unit/run_reset_order.sh > "$log_dir/reset_order.log" 2>&1
verdict reset_order $?
timeout 1800 tests/faults/show_reset_order.sh > "$log_dir/reset_order_fault.log" 2>&1
verdict reset_order_fault $?

wait $powerup_job
verdict bench_powerup $?

wait $function_job
status=$?
grep -q "^SIGNOFF PARTIAL" "$log_dir/signoff_function.log" || status=1
verdict signoff_function $status
grep -E "^(PASS|FAIL|figures)" "$log_dir/signoff_function.log" | sed 's/^/      /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
