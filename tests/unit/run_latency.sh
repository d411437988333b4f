#!/usr/bin/env bash
# ============================================================================
# run_latency.sh         Memory read and energy-store latency check
# ============================================================================
#
# Usage: tests/unit/run_latency.sh [--logs DIR]
# Without --logs the FFT, rate and pass unit tests are run and each must
# pass. With --logs the LATENCY lines are read from every *.log under DIR.
# LATENCY_WORK moves the scratch folder (default build/checks/latency).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

logs=""
if [ $# -gt 0 ]; then
  [ "$1" = "--logs" ] && [ $# -eq 2 ] || { echo "FAIL latency usage: run_latency.sh [--logs DIR]"; exit 1; }
  logs=$2
fi
work=${LATENCY_WORK:-build/checks/latency}

fail() {
  echo "FAIL latency $1"
  exit 1
}

command -v python3 > /dev/null || fail "missing tool python3"
failed_units=()

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
if [ -z "$logs" ]; then
  mkdir -p "$work" || fail "cannot create $work"
  rm -f "$work"/run_*.log
  for unit in fft rate pass; do
    script=tests/unit/run_$unit.sh
    [ -f "$script" ] || fail "missing $script"
    echo "== $script"
    bash "$script" > "$work/run_$unit.log" 2>&1 || failed_units+=("run_$unit.sh")
    tail -n 1 "$work/run_$unit.log"
  done
  logs=$work
fi
[ -d "$logs" ] || fail "missing log folder $logs"

# ----------------------------------------------------------------------------
# Latency table
# ----------------------------------------------------------------------------
# Read latency is one cycle at every memory interface (specification
# section 6), and an energy update is written back four cycles after its
# index is registered (sections 7.6 and 12.4).
python3 - "$logs" <<'EOF'
import pathlib, re, sys

limits = [
    ("hist",         "history read by the rate estimator", "1"),
    ("hist_ram",     "history read by the FFT engine",     "1"),
    ("fft_ram0",     "FFT buffer read",                    "1"),
    ("fft_ram1",     "NSSS store read",                    "1"),
    ("energy_store", "energy store index to write-back",   "4"),
]

seen = {}
for log in sorted(pathlib.Path(sys.argv[1]).rglob("*.log")):
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"\s*LATENCY\s+(\S+)\s+(.+)$", line)
        if match:
            seen.setdefault(match.group(1), []).append((match.group(2).split(), log.name))

failures = 0
print(f"{'line':<14} {'interface':<36} {'limit':>5}  {'seen':<10} {'log':<28} result")
for name, interface, limit in limits:
    found = seen.pop(name, [])
    values = sorted({" ".join(fields) for fields, _ in found})
    sources = sorted({source for _, source in found})
    if not found:
        result = "missing"
    elif all(field == limit for fields, _ in found for field in fields):
        result = "ok"
    else:
        result = "wrong"
    failures += result != "ok"
    print(f"{name:<14} {interface:<36} {limit:>5}  {', '.join(values) or '-':<10} "
          f"{', '.join(sources) or '-':<28} {result}")
for name, found in sorted(seen.items()):
    values = ", ".join(sorted({" ".join(fields) for fields, _ in found}))
    print(f"{name:<14} {'not a memory interface, not held':<36} {'-':>5}  {values}")
sys.exit(1 if failures else 0)
EOF
table_status=$?

if [ ${#failed_units[@]} -gt 0 ]; then
  fail "unit test failed: ${failed_units[*]}, see $work"
fi
if [ $table_status -ne 0 ]; then
  fail "out of specification or missing in $logs"
fi
echo "PASS latency"
