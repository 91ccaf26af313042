#!/usr/bin/env bash
# Routed results against the open items
# Fails on a router violation or a negative slack that signoff/pending does not list.
set -euo pipefail
out="$1"
stage="${2:-5_3_eco}"
pending=signoff/pending
listed() {
    [ -f "$pending" ] && grep -q "^$1" "$pending"
}
passed=0
failed=0

# Router violations of the last detailed route, the ECO's where the stage is the ECO
drc_report="$out/reports/route_drc.rpt"
if [ "$stage" = 5_3_eco ]; then
    drc_report="$out/reports/eco_drc.rpt"
fi
if [ ! -f "$drc_report" ]; then
    echo "FAIL  routing  no router report $drc_report"
    violations=-1
    failed=$((failed + 1))
else
    violations=$(grep -c "violation type" "$drc_report" || true)
fi
if [ "$violations" -lt 0 ]; then
    :
elif [ "$violations" -eq 0 ]; then
    echo "PASS  routing  no router violations"
    passed=$((passed + 1))
elif listed "smb_extractor:routing"; then
    echo "OPEN  routing  $violations router violations"
else
    echo "FAIL  routing  $violations router violations"
    failed=$((failed + 1))
fi

# Global-route overflow handed to detailed routing: the last figure that the global route stage printed,
# from the congestion table's total or from the incremental route's summary, whichever came last
overflow=$(awk '/GRT-9010/ { if (match($0, /by [0-9]+ tracks/)) { value = substr($0, RSTART + 3, RLENGTH - 10) } }
                /^Total / && NF >= 8 { value = $NF }
                END { if (value == "") exit 1; print value }' "$out/logs/5_1_global_route.log") || {
    echo "FAIL  overflow  no overflow figure in $out/logs/5_1_global_route.log"
    overflow=""
    failed=$((failed + 1))
}
if [ -n "$overflow" ]; then
    if [ "$overflow" -eq 0 ]; then
        echo "PASS  overflow  no global-route overflow before detailed routing"
        passed=$((passed + 1))
    elif listed "global_route_overflow"; then
        echo "OPEN  overflow  $overflow tracks of global-route overflow before detailed routing"
    else
        echo "FAIL  overflow  $overflow tracks of global-route overflow before detailed routing"
        failed=$((failed + 1))
    fi
fi

# Setup and hold per mode on the extracted wires
for mode in func bist shift; do
    read -r _ _ _ _ setup _ _ _ _ _ _ hold _ < "$out/reports/${stage}_$mode.summary"
    for check in setup hold; do
        slack=${!check}
        if awk "BEGIN { exit !($slack >= 0) }"; then
            echo "PASS  slack  $check/$mode $slack ps"
            passed=$((passed + 1))
        elif listed "smb_extractor:slack"; then
            echo "OPEN  slack  $check/$mode $slack ps"
        else
            echo "FAIL  slack  $check/$mode $slack ps"
            failed=$((failed + 1))
        fi
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
