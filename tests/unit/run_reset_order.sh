#!/usr/bin/env bash
# ============================================================================
# run_reset_order.sh     rst_n after presetn during a search
# ============================================================================
#
# Usage: tests/unit/run_reset_order.sh [SEED]
# SEED is passed to the testbench as +seed= (default 1).
# ORDER_WORK moves the scratch folder (default build/unit_reset_order).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

name=reset_order_tb
seed=${1:-1}
work=${ORDER_WORK:-build/unit_reset_order}
log=$work/$name.log
models="tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
summary_pattern='^summary: (rst_n alone|presetn then rst_n), ([0-9]+) trials, ([0-9]+) failed, '

fail() {
  echo "FAIL $name: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[[ "$seed" =~ ^[0-9]+$ ]] || fail "seed $seed is not a number"
[ -f design.json ] || fail "missing design.json"
[ -f "tests/unit/$name.sv" ] || fail "missing tests/unit/$name.sv"
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
start=$(date +%s)
iverilog -g2012 -s $name -o "$work/$name.vvp" $design $models "tests/unit/$name.sv" > "$log" 2>&1 \
  || fail "compilation failed, see $log"
timeout 300 vvp -n "$work/$name.vvp" +seed="$seed" >> "$log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Icarus reports a failed assertion without changing its exit code, so the
# log is searched as well.
summaries=0
while read -r line; do
  [[ "$line" =~ $summary_pattern ]] || fail "unparsed summary: $line"
  echo "  $line"
  summaries=$((summaries + 1))
done < <(grep '^summary:' "$log")
[ $summaries -eq 2 ] || fail "$summaries summary lines instead of 2, see $log"

last=$(grep -E "^(PASS|FAIL) $name" "$log" | tail -1)
[ -n "$last" ] || fail "no verdict line (exit code $rc), see $log"
if [ $rc -eq 0 ] && [ "$last" = "PASS $name" ] && ! grep -qE '^ERROR: |Assertion failed' "$log"; then
  echo "PASS $name (seed $seed, ${seconds} s)"
else
  grep -m 5 -E '^FAIL|^ERROR|Assertion failed' "$log" | sed 's/^/  /'
  echo "FAIL $name (seed $seed, ${seconds} s, see $log)"
  exit 1
fi
