#!/usr/bin/env bash
# Broken scan chain
# Copy the routed netlist with the scan input of the middle flop of chain 7 tied low. The scan shift
# simulation must fail on chain 7 alone.
set -euo pipefail
netlist="$1"
chains="$2"
out="$3"

# Pick the middle flop of chain 7 from the stitch report
flop=$(awk '/^chain / { chain = $2; position = 0; next } chain == 7 && ++position == 800 { print $1 }' "$chains" | tr -d '\\')
[ -n "$flop" ] || { echo "broken chain: chain 7 has no flop 800 in $chains"; exit 1; }

# Tie its scan input low in a copy
awk -v flop="$flop" '
    index($0, " \\" flop " ") || index($0, " " flop " ") { inside = 1 }
    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); tied++ }
    inside && /\);/ { inside = 0 }
    { print }
    END { if (tied != 1) exit 1 }
' "$netlist" > "$out" || { echo "broken chain: scan input of $flop not found"; exit 1; }
echo "broken chain: scan input of $flop tied low in $out"
