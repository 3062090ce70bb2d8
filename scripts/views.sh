#!/usr/bin/env bash
# Hand-off views of the final BBMUX database, and their checks
# Usage: BBMUX_PNR="LAYOUT TOOL AND OPTIONS" BBMUX_VIEW_MODES="MODE=SDC[:SDC] ..." \
#        BBMUX_VIEW_CORNERS="CORNER=ROLE ..." scripts/views.sh
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BBMUX_BUILD:-build/bbmux}
final=$build/final/bbmux_chip
views=$build/views

for variable in BBMUX_PNR BBMUX_VIEW_MODES BBMUX_VIEW_CORNERS; do
    if [ -z "${!variable:-}" ]; then
        echo "views: $variable is empty"
        exit 1
    fi
done
for file in $final.odb $final.def $final.gds; do
    if [ ! -f "$file" ]; then
        echo "views: $file does not exist, so the final database must be built first (make gds)"
        exit 1
    fi
done

mkdir -p "$views"
rm -f "$views"/bbmux_chip* "$views"/*.tmp "$views"/gds.log "$views"/layout.log "$views"/liberty_*.log "$views"/check.log "$views"/summary.txt "$views"/times.txt

# Each step with its log and run time
step() {
    local name=$1
    shift
    local start=$SECONDS
    if ! "$@" > "$views/$name.log" 2>&1; then
        tail -n 20 "$views/$name.log"
        echo "views: step $name failed, log in $views/$name.log"
        exit 1
    fi
    echo "$name $((SECONDS - start))" >> "$views/times.txt"
}

# GDS: the one that sign-off reads
step gds ln -s ../final/bbmux_chip.gds "$views/bbmux_chip.gds"

# LEF, netlists, SPEF and SDC in one session, then Liberty in one session a corner
step layout $BBMUX_PNR scripts/views.tcl
for corner in $BBMUX_VIEW_CORNERS; do
    step "liberty_${corner%%=*}" env BBMUX_VIEW_CORNER="$corner" $BBMUX_PNR scripts/views_liberty.tcl
done

# Checks, which run whatever failed before them
status=0
{
    $BBMUX_PNR scripts/check_views.tcl || status=1
    python3 scripts/check_views.py "$views" "$final.def" \
        --corners $BBMUX_VIEW_CORNERS --modes $BBMUX_VIEW_MODES || status=1
} > "$views/check.log" 2>&1
grep -E '^(PASS|FAIL) ' "$views/check.log" > "$views/summary.txt" || true
{
    echo
    echo "step seconds"
    cat "$views/times.txt"
    echo
    cat "$views"/gds.log "$views"/layout.log "$views"/liberty_*.log | grep -E '^views: .* written in'
} >> "$views/summary.txt"
if [ $status -ne 0 ] || grep -q '^FAIL ' "$views/summary.txt" || ! grep -q '^PASS ' "$views/summary.txt"; then
    cat "$views/summary.txt"
    echo "views: checks failed, log in $views/check.log"
    exit 1
fi
echo "views: $(grep -c '^PASS ' "$views/summary.txt") checks passed"
