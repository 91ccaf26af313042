#!/usr/bin/env bash
# File list of the scan shift simulation
set -euo pipefail
netlist="$1"
chains="$2"
shift 2
[ -f "$netlist" ] || { echo "scan files: missing $netlist" >&2; exit 1; }
[ -f "$chains" ] || { echo "scan files: missing $chains" >&2; exit 1; }

# List the sources
printf '%s\n' "$netlist" "$@" tests/scan/scan_shift_tb.sv

# Pass each chain's stitched length as a plusarg
lengths=$(awk '/^chain [0-9]+ length [0-9]+/ { printf "+length%d=%d\n", $2, $4 }' "$chains")
if [ "$(grep -c . <<< "$lengths")" -ne 16 ]; then
    echo "scan files: $chains does not list 16 chains" >&2
    exit 1
fi
echo "$lengths"
