#!/usr/bin/env bash
# ============================================================================
# run_strobe.sh      Testbench runs with the strobe off by whole samples
# ============================================================================
# Usage: tests/strobe/run_strobe.sh [CASE ...]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

export BENCH_WORK=${BENCH_WORK:-build/strobe/bench}
work=$BENCH_WORK
mkdir -p "$work"

runs=(strobe_exact strobe_early1 strobe_early2 strobe_late1 strobe_late2 strobe_early3
      strobe_step_late strobe_step_early strobe_single_early)

# Runs that miss until the search sequence refines the strobe (RV-4)
misses=" strobe_early1 strobe_early2 strobe_late1 strobe_late2 strobe_early3
         strobe_step_late strobe_step_early "

if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
# The run list of tb/run_bench.sh holds none of these names, so it only builds.
if ! tb/run_bench.sh build_only > "$work/strobe_build.log" 2>&1 \
     || [ ! -x "$work/obj_dir/cell_searcher_tb" ]; then
  tail -20 "$work/strobe_build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs
passed=0
failed=0
for name in "${runs[@]}"; do
  log="$work/$name.log"
  if [ ! -f "tests/cases/$name/truth.hex" ]; then
    echo "$name FAIL (no case folder with truth.hex)"
    failed=$((failed + 1))
    continue
  fi
  "$work/obj_dir/cell_searcher_tb" +test="$name" +period_ns=13.333 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  note=""
  if [ $result = FAIL ] && [[ "$misses" == *[[:space:]]$name[[:space:]]* ]]; then
    note=" (listed miss until the RTL refines the strobe)"
  fi
  printf "%-20s %s%s\n" "$name" "$result" "$note"
  grep "^$name: strobe" "$log" | sed 's/^/    /'
  if [ $result = FAIL ]; then
    grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
