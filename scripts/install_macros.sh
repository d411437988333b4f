#!/usr/bin/env bash
# ============================================================================
# install_macros.sh      Installs the released SRAM views for the flow
# ============================================================================
set -euo pipefail

dest=${1:?usage: install_macros.sh DEST_DIR}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros

# Released shapes
released=(sky130_sram_1kbyte_1rw1r_32x256_8)

# Start from an empty folder, so that no withdrawn shape survives from an
# earlier install.
rm -rf "$dest"
mkdir -p "$dest"

for macro in "${released[@]}"; do
  case "$macro" in
    *32x256*) ;;
    *) echo "install_macros: $macro is not the released 256x32 shape" >&2; exit 1 ;;
  esac

  lef=$kit/lef/$macro.lef
  lib=$kit/lib/${macro}_TT_1p8V_25C.lib
  gds=$kit/gds/$macro.gds
  model=$kit/verilog/$macro.v
  for view in "$lef" "$lib" "$gds" "$model"; do
    [[ -s $view ]] || { echo "install_macros: missing view $view" >&2; exit 1; }
  done

  # The view has no antenna figures, so every input pin gets the gate area
  # of a small cell and the router protects the nets into the macro.
  awk '
    /^ *PIN / { pin = $2 }
    /DIRECTION INPUT/ && pin != "" {
      print; print "      ANTENNAGATEAREA 0.06 ;"; next
    }
    { print }
  ' "$lef" > "$dest/$macro.lef"

  # The view limits addr0, addr1 and wmask0 to a 0.04 ns transition, which
  # no cell of the kit meets at the slow corner. The copy drops that limit,
  # so that these pins fall back to the view's default of 0.5 ns and to the
  # transition limit of the constraints.
  grep -v -E '^\s*max_transition\s*:\s*0\.04\s*;' "$lib" > "$dest/$macro.lib"
  if [[ $(grep -c -E 'max_transition\s*:\s*0\.04' "$dest/$macro.lib") -ne 0 ]]; then
    echo "install_macros: the 0.04 ns limit is still in $dest/$macro.lib" >&2
    exit 1
  fi

  cp "$gds" "$dest/$macro.gds"
  cp "$model" "$dest/$macro.v"
  echo "$macro" >> "$dest/macros.list"
done

# Every view in the folder must belong to a listed macro.
for file in "$dest"/*; do
  name=$(basename "$file")
  [[ $name == macros.list ]] && continue
  grep -qx "${name%.*}" "$dest/macros.list" || {
    echo "install_macros: $name is not a released macro" >&2; exit 1; }
done

echo "install_macros: $(wc -l < "$dest/macros.list") macro(s) in $dest"
