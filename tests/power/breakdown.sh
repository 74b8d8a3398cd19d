#!/usr/bin/env bash
# ============================================================================
# breakdown.sh -- power by unit, clock tree level and threshold
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

LAYOUT=${POWER_LAYOUT:-final}
OUT=${1:-${POWER_OUT:-build/power_breakdown/$LAYOUT}}
ODB=build/pnr/$LAYOUT.odb
CONFIG=signoff/polecat_ms.toml
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Sign-off power of each workload
# ----------------------------------------------------------------------------

declare -A WORKLOADS=(
    [full_load]="test=full_load workload_from_ns workload_to_ns"
    [simple_only]="test=simple_only simple_from_ns simple_to_ns"
    [idle]="test=idle idle_from_ns idle_to_ns"
)

run_signoff() {
    local name=$1 run from to start=$SECONDS
    read -r run from to <<< "${WORKLOADS[$name]}"
    signoff run "$CONFIG" --only power -j 2 \
        -D layout="$LAYOUT" -D power_run="$run" -D power_from="$from" -D power_to="$to" \
        --out "$OUT/$name" > "$OUT/$name.log" 2>&1
    echo "=== $name: signoff power on $LAYOUT exit $? after $((SECONDS - start)) s"
    grep -E '^ +(error|fail) ' "$OUT/$name.log" | head -n 2
}

run_signoff full_load &
run_signoff idle &
wait
run_signoff simple_only

# ----------------------------------------------------------------------------
# Clock cells and unrouted stages
# ----------------------------------------------------------------------------

env ODB="$ODB" CLOCK_CELLS="$OUT/clock_cells.tsv" \
    openroad -no_init -exit tests/power/clock_cells.tcl > "$OUT/clock_cells.log" 2>&1 ||
    { tail -n 5 "$OUT/clock_cells.log"; rm -f "$OUT/clock_cells.tsv"; }

# Sign-off extracts routed wires only, so a stage before the detailed
# route gets its instance power from the same activity on estimated wires.
for name in full_load simple_only idle; do
    [ -f "$OUT/$name/power/instances.tsv" ] && continue
    [ -f "$OUT/$name/activity/activity.tcl" ] || continue
    mkdir -p "$OUT/stage/$name"
    env ODB="$ODB" ACTIVITY="$OUT/$name/activity/activity.tcl" INSTANCES="$OUT/stage/$name/instances.tsv" \
        openroad -no_init -exit tests/power/stage_power.tcl > "$OUT/stage/$name.log" 2>&1 ||
        { tail -n 5 "$OUT/stage/$name.log"; rm -f "$OUT/stage/$name/instances.tsv"; }
    grep -E '^(Parasitics|Pins) ' "$OUT/stage/$name.log" | sed "s/^/    $name: /"
done

python3 tests/power/breakdown.py --layout "$LAYOUT" --clock-cells "$OUT/clock_cells.tsv" --stage "$OUT/stage" \
    "$OUT/full_load" "$OUT/simple_only" "$OUT/idle" | tee "$OUT/breakdown.txt"
