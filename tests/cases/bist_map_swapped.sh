#!/usr/bin/env bash
# Swapped macros in the BIST map
# Copy the map with the instances of macros 12 (pending way 0, group A) and 16 (pending way 4, group B)
# exchanged. The map check must fail on both rows.
set -euo pipefail
map="$1"
out="$2"
awk -F, -v OFS=, '
    NR == FNR { if ($1 == 12) first = $2; if ($1 == 16) second = $2; next }
    $1 == 12 { $2 = second; swapped++ }
    $1 == 16 { $2 = first; swapped++ }
    { print }
    END { if (swapped != 2) exit 1 }
' "$map" "$map" > "$out" || { echo "swapped map: macros 12 and 16 not found in $map"; exit 1; }
echo "swapped map: macros 12 and 16 exchanged in $out"
