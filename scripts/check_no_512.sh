#!/usr/bin/env bash
# ============================================================================
# check_no_512.sh        Netlist holds no withdrawn 512x32 SRAM
# ============================================================================
set -uo pipefail

netlist=${1:?usage: check_no_512.sh NETLIST MACRO_LIST}
installed=${2:?usage: check_no_512.sh NETLIST MACRO_LIST}
failed=0

fail() { echo "FAIL  $1"; failed=1; }

for file in "$netlist" "$installed"; do
  [[ -s $file ]] || { echo "FAIL  missing or empty: $file"; exit 1; }
done

# Installed shapes
while read -r macro; do
  [[ -z $macro ]] && continue
  [[ $macro == *32x256* ]] || fail "installed macro $macro is not the released 256x32 shape"
done < "$installed"

# Instances of SRAM masters, as the first word of an instance line
masters=$(grep -oE '^\s*sky130_sram_[A-Za-z0-9_]+' "$netlist" | tr -d ' \t' | sort | uniq -c)
if [[ -z $masters ]]; then
  fail "no SRAM instance in $netlist"
fi
while read -r count master; do
  [[ -z $master ]] && continue
  if [[ $master == *32x512* || $master == *2kbyte* ]]; then
    fail "$count instance(s) of the withdrawn $master"
  elif ! grep -qx "$master" "$installed"; then
    fail "$count instance(s) of $master, which is not installed"
  else
    echo "PASS  $count instance(s) of $master"
  fi
done <<< "$masters"

if grep -qE 'sram[A-Za-z0-9_]*32x512|32x512_8' "$netlist"; then
  fail "the netlist names a 512x32 SRAM"
fi

if (( failed )); then
  echo "check_no_512: FAIL"
  exit 1
fi
echo "check_no_512: PASS"
