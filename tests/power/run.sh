#!/usr/bin/env bash
# ============================================================================
# run.sh -- sign-off power of the three workloads, then the targets
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# POWER_LAYOUT names an earlier stage's database (6_place) and POWER_ARGS
# adds sign-off arguments, both for trial runs.
OUT=${POWER_OUT:-build/power}
LAYOUT=${POWER_LAYOUT:-final}
read -r -a EXTRA <<< "${POWER_ARGS:-}"
CONFIG=signoff/polecat_ms.toml
mkdir -p "$OUT"

# Workload, window start and window end, as FIGURE names of the bench
declare -A WORKLOADS=(
    [full_load]="test=full_load workload_from_ns workload_to_ns"
    [simple_only]="test=simple_only simple_from_ns simple_to_ns"
    [idle]="test=idle idle_from_ns idle_to_ns"
)

for name in full_load simple_only idle; do
    read -r run from to <<< "${WORKLOADS[$name]}"
    echo "=== $name: signoff --only power on $LAYOUT, $run from $from to $to"
    start=$SECONDS
    signoff run "$CONFIG" --only power -j 2 \
        -D layout="$LAYOUT" -D power_run="$run" -D power_from="$from" -D power_to="$to" \
        "${EXTRA[@]}" --out "$OUT/$name" > "$OUT/$name.log" 2>&1
    status=$?
    mkdir -p "$OUT/$name"
    echo "$status" > "$OUT/$name/exit_status"
    echo "    exit $status after $((SECONDS - start)) s"
    tail -n 3 "$OUT/$name.log" | sed 's/^/    /'
done

python3 tests/power/power_report.py --layout "$LAYOUT" "$OUT/full_load" "$OUT/simple_only" "$OUT/idle"
