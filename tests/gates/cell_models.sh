#!/usr/bin/env bash
# Cell models for netlist simulation
set -euo pipefail
out="$1"
models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "$(dirname "$out")"

# Check the source files
sources=("$models"/asap7sc7p5t_{SEQ,AO,OA,INVBUF,SIMPLE}_RVT_*.v "$models"/empty.v)
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "cell models: missing $file"; exit 1; }
done

# Write each cell once under every threshold voltage name, since the kit models only the RVT cells and the
# netlist uses LVT and SLVT. The model files repeat some cells and primitives, and the first copy is kept.
awk '
    /^`timescale/ { scale = $0; next }
    /^(module|primitive) / {
        kind = $1
        name = $2
        sub(/[(;].*/, "", name)
        body = ""
        keep = !(name in seen)
        seen[name] = 1
    }
    kind != "" { body = body $0 "\n" }
    /^(endmodule|endprimitive)/ && kind != "" {
        if (keep && kind == "primitive") {
            printf "%s\n%s", scale, body
        } else if (keep) {
            split("R L SL", tags, " ")
            for (i = 1; i <= 3; i++) {
                copy = body
                sub(/_ASAP7_75t_R/, "_ASAP7_75t_" tags[i], copy)
                printf "%s\n`celldefine\n%s`endcelldefine\n", scale, copy
            }
        }
        kind = ""
    }
' "${sources[@]}" > "$out"
echo "cell models: $(grep -c '^module' "$out") modules written to $out"
