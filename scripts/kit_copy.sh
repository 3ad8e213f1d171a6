#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# kit_copy.sh    run-time copy of the kit platform for the build
# -----------------------------------------------------------------------------

# Usage: kit_copy.sh KIT_DIR PLATFORM_DIR WITHDRAWN SRAM

set -euo pipefail

kit=$1
platform=$2
withdrawn=$3
sram=$4

rm -rf "$platform"
mkdir -p "$(dirname "$platform")"
cp -r --symbolic-link "$kit" "$platform"

# Withdrawn SRAM
find "$platform" -name "${withdrawn}*" -print -delete

# The 512x64 views state the A_DOUT load limit as 6.4e-14 in a library whose
# unit is the picofarad, which no cell can meet, so the copy holds 64 fF.
for view in "$platform"/lib/"${sram}"_*.lib; do
  rm "$view"
  sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' "$kit/lib/$(basename "$view")" > "$view"
  grep -q 'max_capacitance : "0.064"' "$view"
done
