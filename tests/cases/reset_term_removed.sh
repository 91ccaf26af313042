#!/usr/bin/env bash
# Missing reset term
# Copy the RTL with the table sweep flag left out of the core reset. The four-state reset simulation must
# find s_axis_tready unknown after reset.
set -euo pipefail
out="$1"
mkdir -p "$out"
cp rtl/*.sv "$out"/

# Drop the set of the sweep flag under the core reset
awk '
    !dropped && /reset_sweep_q <= 1.b1;/ { dropped = 1; next }
    { print }
    END { if (!dropped) exit 1 }
' rtl/smb_extractor.sv > "$out"/smb_extractor.sv || { echo "missing reset: no set of reset_sweep_q in rtl/smb_extractor.sv"; exit 1; }
echo "missing reset: reset_sweep_q left out of the core reset in $out/smb_extractor.sv"
