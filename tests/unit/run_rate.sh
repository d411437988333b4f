#!/usr/bin/env bash
# ============================================================================
# run_rate.sh            Rate estimator and dechirp NCO unit tests
# ============================================================================
# SIM=iverilog (default) or SIM=verilator. The last line is PASS or FAIL.
# RATE_WORK moves the scratch folder (default build/unit_rate).

set -u
cd "$(dirname "$0")/../.."

OUT=${RATE_WORK:-build/unit_rate}
SIM=${SIM:-iverilog}
mkdir -p "$OUT"

status=0
results=()

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
if ! python3 tests/unit/gen_rate_vectors.py "$OUT"; then
  echo "vector generation failed"
  echo "FAIL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Compile and run one testbench; its log must end in PASS
# ----------------------------------------------------------------------------
simulate() {
  local top=$1
  shift
  local log="$OUT/$top.log"
  local built=0

  case "$SIM" in
    iverilog)
      iverilog -g2012 -o "$OUT/$top.vvp" -s "$top" "$@" > "$log" 2>&1 && built=1
      [ $built -eq 1 ] && timeout 60 vvp -n "$OUT/$top.vvp" +vectors="$OUT" >> "$log" 2>&1
      ;;
    verilator)
      verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$OUT/obj_$top" --top-module "$top" "$@" > "$log" 2>&1 && built=1
      [ $built -eq 1 ] && timeout 60 "$OUT/obj_$top/V$top" +vectors="$OUT" >> "$log" 2>&1
      ;;
    *)
      echo "unknown simulator $SIM" > "$log"
      ;;
  esac

  grep -E "^(ERROR|LATENCY|PASS|FAIL)|samples|products" "$log" | head -20
  if [ $built -eq 1 ] && grep -qx "PASS ${top%_tb}" "$log" && ! grep -q "^FAIL" "$log"; then
    results+=("PASS $top")
  else
    results+=("FAIL $top (see $log)")
    status=1
  fi
}

simulate rate_estimator_tb \
  tests/unit/rate_estimator_tb.sv rtl/rate_estimator.sv rtl/cordic_angle.sv \
  rtl/sram_256x32.sv rtl/clock_gate.sv \
  tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v

simulate dechirp_nco_tb \
  tests/unit/dechirp_nco_tb.sv rtl/dechirp_nco.sv rtl/nco_rom.sv rtl/clock_gate.sv \
  tests/models/sky130_fd_sc_hd__sdlclkp_1.v

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
printf '%s\n' "${results[@]}"
if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
