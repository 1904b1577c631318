#!/bin/sh
set -eu

folder=${1:?usage: scripts/sram_liberty.sh FOLDER}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
mkdir -p "$folder"

# The address and mask pins carry a 0.04 ns transition limit that no cell
# meets, and repair stops on it. The copy drops that limit, so those pins fall
# back to the view's default, and the constraints give the limit that holds.
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  source=$kit/${macro}_TT_1p8V_25C.lib
  target=$folder/${macro}_TT_1p8V_25C.lib
  sed '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;/d' "$source" > "$target.part"
  removed=$(( $(wc -l < "$source") - $(wc -l < "$target.part") ))
  if [ "$removed" -ne 3 ]; then
    echo "$source: expected 3 limits of 0.04 ns, removed $removed" >&2
    rm -f "$target.part"
    exit 1
  fi
  mv "$target.part" "$target"
done
