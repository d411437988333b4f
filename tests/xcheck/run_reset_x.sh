#!/usr/bin/env bash
# ============================================================================
# run_reset_x.sh         Four-state reset check of the RTL and a netlist
# ============================================================================
#
# Usage: tests/xcheck/run_reset_x.sh [--root DIR] [NETLIST]
# The RTL is the file list of design.json in DIR (default the repository).
# NETLIST, a Verilog netlist or an OpenROAD database (.odb), is checked as
# well when given. XCHECK_WORK moves the scratch folder (default
# build/checks/xcheck).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design_root=$root
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --root) design_root=${2:-}; shift 2 ;;
    *)      netlist=$1; shift ;;
  esac
done
work=${XCHECK_WORK:-build/checks/xcheck}

fail() {
  echo "FAIL reset_x $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$design_root/design.json" ] || fail "missing $design_root/design.json"
rtl=$(python3 - "$design_root" <<'EOF'
import json, os, sys
root = sys.argv[1]
files = [os.path.join(root, name) for name in json.load(open(os.path.join(root, "design.json")))["files"]]
missing = [name for name in files if not os.path.isfile(name)]
print("missing " + " ".join(missing) if missing else " ".join(files))
EOF
) || fail "cannot read $design_root/design.json"
[[ "$rtl" == missing* ]] && fail "$rtl"
[ -n "$rtl" ] || fail "design.json lists no files"

models="tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
for model in $models; do
  [ -f "$model" ] || fail "missing $model"
done

mkdir -p "$work" || fail "cannot create $work"
failed=()

# Build and run one view; the testbench's verdict line decides
simulate() {
  local view=$1
  shift
  local log=$work/$view.log
  rm -f "$work/$view.vvp" "$log"
  echo "== $view"
  if ! iverilog -g2012 -s reset_x_tb -o "$work/$view.vvp" tests/xcheck/reset_x_tb.sv "$@" \
       > "$work/${view}_build.log" 2>&1; then
    echo "iverilog could not build the $view, see $work/${view}_build.log"
    failed+=("$view (build)")
    return
  fi
  timeout 600 vvp -n "$work/$view.vvp" > "$log" 2>&1
  local status=$?
  grep -vE '^(PASS|FAIL) reset_x|\$finish called' "$log"
  if [ $status -ne 0 ] || ! grep -qx "PASS reset_x" "$log" || grep -qE '^(FAIL|ERROR)' "$log"; then
    failed+=("$view")
  fi
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# shellcheck disable=SC2086
simulate rtl $rtl $models

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if [ -n "$netlist" ]; then
  cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  if [ -z "${PDK_ROOT:-}" ] || [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
    fail "no sky130_fd_sc_hd cell models under PDK_ROOT"
  fi
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  if [[ "$netlist" == *.odb ]]; then
    command -v openroad > /dev/null || fail "missing tool openroad"
    verilog=$work/$(basename "$netlist" .odb).v
    rm -f "$verilog"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$verilog" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write a netlist from $netlist, see $work/write_netlist.log"
    [ -s "$verilog" ] || fail "no netlist written from $netlist"
    netlist=$verilog
  fi
  # Functional cell models with a unit clock-to-output delay, as in the scan
  # flush
  simulate netlist -DFUNCTIONAL -DUNIT_DELAY=#1 "$netlist" "$cells/primitives.v" \
    "$cells/sky130_fd_sc_hd.v" tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
fi

if [ ${#failed[@]} -gt 0 ]; then
  fail "in ${failed[*]}, see $work"
fi
echo "PASS reset_x"
