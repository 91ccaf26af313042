#!/usr/bin/env bash
# Inverted output port
# Copy a netlist with the buffer that drives ahb_hresp replaced by an inverter. The equivalence check must
# find the difference.
set -euo pipefail
netlist="$1"
out="$2"
mkdir -p "$(dirname "$out")"

# Swap the port buffer for an inverter of the same threshold voltage
perl -0pe '
    $swapped += s/\bBUFx\w+?_ASAP7_75t_(\w+)(\s+\S+\s+\(\.A\([^)]*\),\s*\.Y\(ahb_hresp\)\);)/INVx2_ASAP7_75t_$1$2/;
    END { exit($swapped == 1 ? 0 : 1) }
' "$netlist" > "$out" || { echo "inverted port: no buffer drives ahb_hresp in $netlist"; exit 1; }
echo "inverted port: ahb_hresp inverted in $out"
