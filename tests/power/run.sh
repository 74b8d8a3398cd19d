#!/usr/bin/env bash
# ============================================================================
# run.sh -- power, IR drop and store enables, then the targets
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# The output folder is the first argument, else POWER_OUT. POWER_LAYOUT
# names an earlier stage's database (6_place) and POWER_ARGS adds sign-off
# arguments, both for trial runs.
OUT=${1:-${POWER_OUT:-build/power}}
LAYOUT=${POWER_LAYOUT:-final}
read -r -a EXTRA <<< "${POWER_ARGS:-}"
CONFIG=signoff/polecat_ms.toml
IR_CONFIG=tests/power/polecat_ms_ir125.toml
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Store macro enables on the final netlist
# ----------------------------------------------------------------------------

# Every bench run on the routed netlist, with a probe on each store macro
# that counts the macros enabled at each clock edge
ENABLES=$OUT/enables
NETLIST=${POWER_NETLIST:-build/pnr/$LAYOUT.v}
mkdir -p "$ENABLES"
echo "=== store enables: bench runs on $NETLIST"

enables_failed() {
    echo "    $*"
    echo "$*" > "$ENABLES/failed"
}

rm -f "$ENABLES/failed" "$ENABLES"/run_*.log
if [ ! -f "$NETLIST" ]; then
    enables_failed "no netlist $NETLIST"
elif [ "$NETLIST" -ot "build/pnr/$LAYOUT.odb" ]; then
    enables_failed "$NETLIST is older than build/pnr/$LAYOUT.odb"
elif ! python3 tests/scan_shift/cell_models.py "$NETLIST" \
        "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM" "$ENABLES/cells.v" > "$ENABLES/cells.log" 2>&1; then
    enables_failed "cell models, see $ENABLES/cells.log"
elif ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MULTIDRIVEN --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j 2 -CFLAGS -O1 \
        --Mdir "$ENABLES/obj" --top-module polecat_ms_tb -o bench -Itb \
        tests/power/store_enables.sv tests/power/store_macro_model.v "$ENABLES/cells.v" \
        tb/models/fakeregfile_64x64.v "$NETLIST" tb/polecat_ms_tb.sv > "$ENABLES/build.log" 2>&1; then
    enables_failed "verilator, see $ENABLES/build.log"
else
    index=0
    while read -r plusargs; do
        index=$((index + 1))
        log=$ENABLES/run_$index.log
        echo "$plusargs" > "$log"
        # shellcheck disable=SC2086
        timeout 600 "$ENABLES/obj/bench" $plusargs +period_ns=1.176 >> "$log" 2>&1
        echo "exit $?" >> "$log"
        echo "    $plusargs: $(grep -E '^(BENCH|STORE_ENABLES) ' "$log" | tr '\n' ' ')"
    done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# ----------------------------------------------------------------------------
# Sign-off power and IR drop
# ----------------------------------------------------------------------------

# Workload, window start and window end, as FIGURE names of the bench
declare -A WORKLOADS=(
    [full_load]="test=full_load workload_from_ns workload_to_ns"
    [ir_125]="test=full_load workload_from_ns workload_to_ns"
    [simple_only]="test=simple_only simple_from_ns simple_to_ns"
    [idle]="test=idle idle_from_ns idle_to_ns"
)

# Full load also runs the IR check. ir_125 repeats it at 1.25 times the
# current through its own configuration.
run_signoff() {
    local name=$1 config=$2 checks=$3 run from to status start=$SECONDS
    read -r run from to <<< "${WORKLOADS[$name]}"
    echo "=== $name: signoff --only $checks on $LAYOUT, $run from $from to $to"
    signoff run "$config" --only "$checks" -j 2 \
        -D layout="$LAYOUT" -D power_run="$run" -D power_from="$from" -D power_to="$to" \
        "${EXTRA[@]}" --out "$OUT/$name" > "$OUT/$name.log" 2>&1
    status=$?
    mkdir -p "$OUT/$name"
    echo "$status" > "$OUT/$name/exit_status"
    echo "    $name exit $status after $((SECONDS - start)) s"
    tail -n 3 "$OUT/$name.log" | sed 's/^/    /'
}

# Two runs at a time, two threads each
run_signoff full_load "$CONFIG" power,ir &
run_signoff ir_125 "$IR_CONFIG" ir &
wait
run_signoff simple_only "$CONFIG" power &
run_signoff idle "$CONFIG" power &
wait

python3 tests/power/power_report.py --layout "$LAYOUT" --ir-125 "$OUT/ir_125" --enables "$ENABLES" \
    "$OUT/full_load" "$OUT/simple_only" "$OUT/idle" | tee "$OUT/report.txt"
