#!/usr/bin/env bash
# ============================================================================
# run_fft.sh             FFT engine unit test
# ============================================================================
# FFT_WORK moves the scratch folder (default build/unit_fft).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FFT_WORK:-$root/build/unit_fft}
threads=2

fail() {
  echo "FAIL fft_engine unit test: $1"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj_dir" "$work/cases.txt" "$work"/*.hex "$work/sim.log"

python3 "$root/tests/unit/gen_fft_vectors.py" "$work" || fail "vector generator"

verilator --binary --timing -j "$threads" -Wno-LATCH \
  --top-module fft_engine_tb -Mdir "$work/obj_dir" -CFLAGS -O0 \
  "$root/tests/unit/fft_engine_tb.sv" \
  "$root/rtl/fft_engine.sv" \
  "$root/rtl/fft_butterfly.sv" \
  "$root/rtl/npss_replica.sv" \
  "$root/rtl/twiddle_rom.sv" \
  "$root/rtl/sram_256x32.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
  > "$work/build.log" 2>&1 || fail "verilator build, see $work/build.log"

cd "$work" || fail "cannot enter $work"
timeout 60 ./obj_dir/Vfft_engine_tb > sim.log 2>&1
status=$?
grep -E "^(ERROR|LATENCY|FIGURE|PASS|FAIL)" sim.log

if [ "$status" -ne 0 ]; then
  fail "simulation exited with status $status"
fi
if ! grep -q "^PASS fft_engine" sim.log; then
  fail "see $work/sim.log"
fi
echo "PASS fft_engine unit test"
