#!/usr/bin/env bash
# ======================================================================
# bad_abstract.sh: abstracts that the GDS read-back must reject
# ======================================================================

set -euo pipefail

lef=${1:?abstract}
out=${2:?output folder}
mkdir -p "$out"

# aclk moved east by one met2 track (0.46 um)
awk '/^  PIN aclk$/ { inside = 1 }
     inside && $1 == "RECT" { $2 += 0.46; $4 += 0.46; $0 = "        " $0; inside = 0 }
     { print }' "$lef" > "$out/pin_moved.lef"

# The block one row (2.72 um) taller than its layout
awk '$1 == "SIZE" { $4 += 2.72; $0 = "  " $0 } { print }' "$lef" > "$out/size_wrong.lef"

for file in pin_moved size_wrong; do
  cmp -s "$lef" "$out/$file.lef" && { echo "bad_abstract: $file.lef equals the abstract"; exit 1; }
done
echo "bad_abstract: pin_moved.lef size_wrong.lef in $out"
