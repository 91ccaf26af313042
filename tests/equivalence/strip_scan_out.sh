#!/usr/bin/env bash
# Netlist without scan outputs
# The RTL ties scan_out low and the layout drives it from the chains, so the port is taken off both sides of
# the equivalence check. scan_in stays, because scan_en is held low there and nothing reads it.
set -euo pipefail
netlist="$1"
out="$2"
mkdir -p "$(dirname "$out")"

# Drop scan_out from the port list and keep its bits as a wire
perl -0pe '
    $ports += s/,(\s*)scan_out\);/);/;
    $wires += s/\boutput \[15:0\] scan_out;/wire [15:0] scan_out;/;
    END { exit($ports == 1 && $wires == 1 ? 0 : 1) }
' "$netlist" > "$out" || { echo "scan outputs: no scan_out port in $netlist"; exit 1; }
echo "scan outputs: $out written without scan_out"
