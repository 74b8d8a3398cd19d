#!/usr/bin/env bash
# ============================================================================
# run.sh -- four-state reset simulation of the RTL in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

TEST=tests/four_state
OUT=${FOUR_STATE_OUT:-build/dft/four_state}
RTL_DIR=${RTL_DIR:-rtl}
KIT_RAM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v
mkdir -p "$OUT"

fail() {
    echo "FAIL  $*"
    echo "0 passed, 1 failed"
    exit 1
}

# Icarus cannot parse the specify block of the kit's model, and the model
# needs none at zero delay
[ -f "$KIT_RAM" ] || fail "no kit model $KIT_RAM"
sed '/^ *specify/,/^ *endspecify/d' "$KIT_RAM" > "$OUT/fakeram_256x64.v"

# Concurrent assertions are dropped, since Icarus does not run them
iverilog -g2012 -gsupported-assertions -o "$OUT/four_state.vvp" -s four_state_tb \
    $TEST/four_state_tb.sv "$RTL_DIR"/*.sv tb/models/icg_model.v tb/models/fakeregfile_64x64.v \
    "$OUT/fakeram_256x64.v" > "$OUT/compile.log" 2>&1 ||
    { grep -v 'sorry: constant selects' "$OUT/compile.log" | tail -20; fail "iverilog on $RTL_DIR, see $OUT/compile.log"; }
echo "RTL $RTL_DIR"

vvp -n "$OUT/four_state.vvp" > "$OUT/sim.log" 2>&1
grep -E '^(pass|FAIL) ' "$OUT/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/sim.log" | tail -1)
[ -n "$summary" ] || { tail -20 "$OUT/sim.log"; fail "simulation ended without a summary, see $OUT/sim.log"; }
echo "$summary"
[ "$(echo "$summary" | sed 's/.*, \([0-9]*\) failed/\1/')" -eq 0 ]
