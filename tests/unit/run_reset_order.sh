#!/usr/bin/env bash
# ============================================================================
# run_reset_order.sh     rst_n after presetn during a search
# ============================================================================
#
# Usage: tests/unit/run_reset_order.sh [SEED]
# SEED is passed to the testbench as +seed= (default 1).
# ORDER_WORK moves the scratch folder (default build/unit_reset_order).
# ORDER_RTL names another tree that holds the files of design.json, such as
# a patched copy (default the repository).
#
# Exit code 0 is a pass and 1 a failed trial with every summary read. Any
# other fault of the run (missing tool or file, compilation, crash,
# time-out, missing or unparsed summary) gives 2.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

name=reset_order_tb
seed=${1:-1}
work=${ORDER_WORK:-build/unit_reset_order}
rtl_root=${ORDER_RTL:-.}
models="tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
summary_pattern='^summary: LANES ([0-9]+), (functional|capture) mode, (rst_n alone|presetn then rst_n), ([0-9]+) trials, ([0-9]+) failed, gaps ([0-9]+) to ([0-9]+) pclk cycles, gaps 0, 1, 2, 3 in ([0-9]+), ([0-9]+), ([0-9]+), ([0-9]+) trials, failed readings: (.+)$'

broken() {
  echo "FAIL $name: $1"
  exit 2
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || broken "missing tool $tool"
done
[[ "$seed" =~ ^[0-9]+$ ]] || broken "seed $seed is not a number"
[ -f design.json ] || broken "missing design.json"
[ -f "tests/unit/$name.sv" ] || broken "missing tests/unit/$name.sv"
design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$rtl_root") \
  || broken "cannot read the file list of design.json"
for file in $design $models; do
  [ -f "$file" ] || broken "missing $file"
done
mkdir -p "$work" || broken "cannot create $work"

# ----------------------------------------------------------------------------
# Build and run at each LANES
# ----------------------------------------------------------------------------
# Each build must give one summary line for each mode and variant, with
# gaps 0 to 3 each taken at least once. Icarus reports a failed assertion
# without changing its exit code, so the log is searched as well.
failed=0
start=$(date +%s)

for lanes in 3 6; do
  log=$work/${name}_lanes$lanes.log
  build_start=$(date +%s)
  iverilog -g2012 -s $name -P $name.LANES=$lanes -o "$work/${name}_lanes$lanes.vvp" \
    $design $models "tests/unit/$name.sv" > "$log" 2>&1 \
    || broken "compilation at LANES $lanes failed, see $log"
  timeout 300 vvp -n "$work/${name}_lanes$lanes.vvp" +seed="$seed" >> "$log" 2>&1
  rc=$?
  [ $rc -eq 124 ] && broken "time-out at LANES $lanes, see $log"
  [ $rc -eq 0 ] || broken "vvp exit code $rc at LANES $lanes, see $log"

  declare -A seen=()
  while read -r line; do
    [[ "$line" =~ $summary_pattern ]] || broken "unparsed summary: $line"
    echo "  $line"
    [ "${BASH_REMATCH[1]}" = $lanes ] || broken "summary of LANES ${BASH_REMATCH[1]} in the LANES $lanes build"
    key="${BASH_REMATCH[2]} ${BASH_REMATCH[3]}"
    [ -z "${seen[$key]+set}" ] || broken "two summaries for $key at LANES $lanes"
    seen[$key]=1
    [ "${BASH_REMATCH[4]}" -gt 0 ] || broken "no trials for $key at LANES $lanes"
    [ "${BASH_REMATCH[6]}" -eq 0 ] || broken "no trial with gap 0 for $key at LANES $lanes"
    for count in "${BASH_REMATCH[8]}" "${BASH_REMATCH[9]}" "${BASH_REMATCH[10]}" "${BASH_REMATCH[11]}"; do
      [ "$count" -gt 0 ] || broken "a gap from 0 to 3 not taken for $key at LANES $lanes"
    done
    [ "${BASH_REMATCH[5]}" -eq 0 ] || failed=1
  done < <(grep '^summary:' "$log")
  [ ${#seen[@]} -eq 4 ] || broken "${#seen[@]} summary lines instead of 4 at LANES $lanes, see $log"
  unset seen

  last=$(grep -E "^(PASS|FAIL) $name" "$log" | tail -1)
  [ -n "$last" ] || broken "no verdict line at LANES $lanes, see $log"
  grep -qE '^ERROR: |Assertion failed' "$log" && broken "assertion failed at LANES $lanes, see $log"
  if [ "$last" = "PASS $name" ]; then
    echo "  LANES $lanes: PASS ($(( $(date +%s) - build_start )) s)"
  else
    grep -m 5 -E '^FAIL' "$log" | sed 's/^/  /'
    echo "  LANES $lanes: FAIL ($(( $(date +%s) - build_start )) s, see $log)"
    failed=1
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
seconds=$(( $(date +%s) - start ))
if [ $failed -eq 0 ]; then
  echo "PASS $name (seed $seed, ${seconds} s)"
else
  echo "FAIL $name (seed $seed, ${seconds} s, see $work)"
  exit 1
fi
