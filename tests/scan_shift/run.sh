#!/usr/bin/env bash
# ============================================================================
# run.sh -- scan shift simulation of the stitched netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

TEST=tests/scan_shift
OUT=${SCAN_OUT:-build/dft/scan_shift}
SCAN_DB=${SCAN_DB:-build/pnr/5_scan.odb}
CHAINS=${SCAN_CHAINS:-build/pnr/scan_chains.txt}
LIBERTY=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$OUT"

fail() {
    echo "FAIL  $*"
    echo "0 passed, 1 failed"
    exit 1
}

# Netlist: SCAN_NETLIST if given, else written from the stitched database
if [ -n "${SCAN_NETLIST:-}" ]; then
    NETLIST=$SCAN_NETLIST
else
    NETLIST=$OUT/polecat_ms_scan.v
    [ -f "$SCAN_DB" ] || fail "no database $SCAN_DB"
    echo "read_db $SCAN_DB
write_verilog $NETLIST" > "$OUT/write_netlist.tcl"
    openroad -no_init -exit "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 ||
        fail "write_verilog from $SCAN_DB, see $OUT/write_netlist.log"
fi
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
[ -f "$CHAINS" ]  || fail "no chain listing $CHAINS"
echo "netlist $NETLIST, listing $CHAINS"

python3 $TEST/cell_models.py "$NETLIST" "$LIBERTY" "$OUT/cells.v" || fail "cell models"
python3 $TEST/chain_table.py "$CHAINS" "$NETLIST" "$OUT/chains.svh" > "$OUT/listing.txt"
table=$?
cat "$OUT/listing.txt"

iverilog -g2012 -o "$OUT/scan_shift.vvp" -I "$OUT" -s scan_shift_tb \
    $TEST/scan_shift_tb.sv $TEST/macro_models.v "$OUT/cells.v" "$NETLIST" \
    > "$OUT/compile.log" 2>&1 || { tail -20 "$OUT/compile.log"; fail "iverilog, see $OUT/compile.log"; }

vvp -n "$OUT/scan_shift.vvp" > "$OUT/sim.log" 2>&1
grep -E '^(pass|FAIL) ' "$OUT/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/sim.log" | tail -1)
[ -n "$summary" ] || { tail -20 "$OUT/sim.log"; fail "simulation ended without a summary, see $OUT/sim.log"; }

passed=$(( ${summary%% passed*} + $(grep -c '^pass ' "$OUT/listing.txt") ))
failed=$(( $(echo "$summary" | sed 's/.*, \([0-9]*\) failed/\1/') + $(grep -c '^FAIL ' "$OUT/listing.txt") ))
[ "$table" -eq 0 ] || [ "$failed" -gt 0 ] || failed=1
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
