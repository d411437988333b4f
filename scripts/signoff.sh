#!/usr/bin/env bash
# ============================================================================
# signoff.sh             Full build to GDS, sign-off and own checks
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_checks
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0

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

# Build
# A failed stage stops here: the checks below need the final database.
if ! make final gds views > "$log_dir/build.log" 2>&1; then
  verdict build 1
  echo "$passed passed, $failed failed"
  exit 1
fi
verdict build 0

# The sign-off command, every group in the three modes. It runs in the background
# on 8 cores while the project's own checks below take the others; its
# verdict is read once they are done. SIGNOFF_ARGS adds options, such as
# --record for the closing run.
signoff run signoff/cell_searcher.toml -j 8 --out build/signoff_full ${SIGNOFF_ARGS:-} \
  > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

# Own checks on the final database and netlist
python3 scripts/splice_power_sources.py build/cell_searcher/power_sources.toml \
  signoff/cell_searcher.toml --check > "$log_dir/feed_points.log" 2>&1
verdict feed_points $?
timeout 1800 make check-floorplan CHECK_STAGE=final > "$log_dir/floorplan.log" 2>&1
verdict floorplan $?
timeout 3600 make check-fail-demo > "$log_dir/fail_demo.log" 2>&1
verdict fail_demo $?
timeout 3600 tests/scan/run_scan_flush.sh build/cell_searcher/final.v \
  build/cell_searcher/scan_chains.rpt > "$log_dir/scan_flush.log" 2>&1
verdict scan_flush $?
timeout 1800 tests/xcheck/run_reset_x.sh build/cell_searcher/final.v \
  > "$log_dir/reset_x_netlist.log" 2>&1
verdict reset_x_netlist $?
timeout 1800 tests/unit/run_latency.sh > "$log_dir/latency.log" 2>&1
verdict latency $?
timeout 1800 tests/faults/show_latency.sh > "$log_dir/latency_fault.log" 2>&1
verdict latency_fault $?
timeout 1800 tests/unit/run_top.sh > "$log_dir/control_units.log" 2>&1
verdict control_units $?
BENCH_WORK=build/bench/powerup timeout 3600 tb/run_bench.sh apb_reset > "$log_dir/bench_powerup.log" 2>&1
verdict bench_powerup $?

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

timeout 1800 make check-views > "$log_dir/views.log" 2>&1
verdict views $?
timeout 1800 make check-views-fail-demo > "$log_dir/views_fail_demo.log" 2>&1
verdict views_fail_demo $?

# Manifest of the views, named after RUN_NAME
python3 scripts/view_manifest.py build/cell_searcher/views --run "${RUN_NAME:-unnamed}" \
  --commit "$(git rev-parse --short HEAD)" --output build/cell_searcher/views_manifest.rst \
  > "$log_dir/manifest.log" 2>&1
verdict manifest $?
timeout 3600 tests/strobe/run_strobe.sh > "$log_dir/strobe.log" 2>&1
verdict strobe $?
timeout 1800 make size-report > "$log_dir/size.log" 2>&1
verdict size_report $?
python3 scripts/pin_order.py build/cell_searcher/final.def doc/integration.rst --check \
  > "$log_dir/pin_order.log" 2>&1
verdict pin_order $?

wait "$signoff_pid"
status=$?
grep -q "^SIGNOFF PASS" "$log_dir/signoff.log" || status=1
verdict signoff $status
grep -E "^(PASS|FAIL|SIGNOFF|figures)" "$log_dir/signoff.log" | sed 's/^/      /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
