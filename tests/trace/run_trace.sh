#!/usr/bin/env bash
# ============================================================================
# run_trace.sh           Unit-boundary trace check against the model
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# TRACE_WORK moves the scratch folder
work=${TRACE_WORK:-build/checks/trace/run}
rtl_root=$root
jobs=4
case_timeout=300
cases=(workload reps4 reps16 freq1000 rate_first lane2_row2 shift2 missed_strobe parity strobe_late1
       strobe_step_early)

fail() {
  echo "FAIL trace $1"
  exit 1
}

# --rtl DIR takes the files of design.json from DIR, such as a damaged copy
if [ $# -gt 0 ] && [ "$1" = "--rtl" ]; then
  [ $# -ge 2 ] || fail "usage: run_trace.sh [--rtl DIR] [CASE ...]"
  rtl_root=$(cd "$2" 2>/dev/null && pwd) || fail "no RTL folder $2"
  shift 2
fi
[ $# -gt 0 ] && cases=("$@")

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done

# ----------------------------------------------------------------------------
# Expected streams
# ----------------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

python3 model/trace_units.py --out "$work/cases" "${cases[@]}" > "$work/streams.log" 2>&1 \
  || { cat "$work/streams.log"; fail "model streams, see $work/streams.log"; }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
[ -f design.json ] || fail "missing design.json"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
rtl=()
for file in $files; do
  [ -f "$rtl_root/$file" ] || fail "missing $rtl_root/$file"
  rtl+=("$rtl_root/$file")
done

echo "building trace testbench from $rtl_root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $jobs \
  --Mdir "$work/obj_dir" --top-module trace_tb -o trace_tb \
  "${rtl[@]}" tests/models/*.v tests/trace/trace_monitor.sv tests/trace/trace_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator build, see $work/build.log"; }

# ----------------------------------------------------------------------------
# Runs, at most four at a time
# ----------------------------------------------------------------------------
start=$(date +%s)
running=0
for name in "${cases[@]}"; do
  ( timeout $case_timeout "$work/obj_dir/trace_tb" +dir="$work/cases/$name" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status" ) &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
echo "runs took $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
python3 - "$work" "${cases[@]}" <<'EOF'
import pathlib, re, sys

sys.path.insert(0, "model")
import trace_units

work = pathlib.Path(sys.argv[1])
cases = sys.argv[2:]
names = [name for name, _ in trace_units.STREAMS]
pattern = re.compile(r"STREAM (\S+) +compared (\d+) mismatched (\d+) missing (\d+) extra (\d+) "
                     r"unparsed (\d+) file ([01])$")

cells, problems = {}, []
for case in cases:
    log = work / f"{case}.log"
    status = work / f"{case}.status"
    text = log.read_text(errors="replace") if log.exists() else ""
    code = status.read_text().strip() if status.exists() else "none"
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("TRACE ")]
    if code != "0":
        problems.append(f"{case}: simulation exit status {code}" + (" (timeout)" if code == "124" else ""))
    if verdicts != ["TRACE PASS"]:
        problems.append(f"{case}: {verdicts[-1] if verdicts else 'no TRACE line'}")
    for line in lines:
        if line.startswith(("MISMATCH", "EXTRA", "MISSING", "UNPARSED", "ERROR")):
            problems.append(f"{case}: {line}")
    seen = {}
    for line in lines:
        if line.startswith("STREAM"):
            match = pattern.match(line)
            if not match:
                problems.append(f"{case}: unparsed line '{line}'")
                continue
            seen[match.group(1)] = [int(value) for value in match.groups()[1:]]
    for name in names:
        if name not in seen:
            cells[name, case] = "-"
            problems.append(f"{case}: no result for {name}")
            continue
        compared, mismatched, missing, extra, unparsed, readable = seen[name]
        bad = mismatched + missing + extra + unparsed
        cells[name, case] = f"{compared}" + (f"/{bad}!" if bad else "")
        if compared == 0:
            problems.append(f"{case}: {name} compared no value")
        if not readable:
            problems.append(f"{case}: {name} expected stream not read")
        if bad:
            problems.append(f"{case}: {name} failed, {mismatched} mismatched, {missing} missing, "
                            f"{extra} extra, {unparsed} unparsed")

widths = [max(len(case), 6) for case in cases]
print(f"{'boundary':<12} " + " ".join(f"{case:>{width}}" for case, width in zip(cases, widths)))
for name in names:
    print(f"{name:<12} " + " ".join(f"{cells[name, case]:>{width}}" for case, width in zip(cases, widths)))
print("Values compared per boundary and case. N/M! marks M values that were wrong, missing or extra.")

shown = set()
for problem in problems:
    if problem not in shown:
        print(f"  {problem}")
        shown.add(problem)
sys.exit(1 if problems else 0)
EOF
[ $? -eq 0 ] || fail "see the table and $work"
echo "PASS trace"
