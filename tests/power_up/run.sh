#!/usr/bin/env bash
# ============================================================================
# run.sh -- idle power-up runs with assertions in Verilator
# ============================================================================
set -uo pipefail

fail() {
    echo "FAIL  $*"
    echo "0 passed, 1 failed"
    exit 1
}

RTL_ROOT=$(realpath -e "${RTL_ROOT:-$(dirname "$0")/../..}") || fail "no RTL_ROOT ${RTL_ROOT:-}"
cd "$(dirname "$0")/../.."

TEST=tests/power_up
OUT=${POWER_UP_OUT:-build/power_up}
KIT_RAM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v
mkdir -p "$OUT" && OUT=$(cd "$OUT" && pwd) || fail "no output folder $OUT"

# Models as in the bench
command -v verilator > /dev/null || fail "no verilator"
[ -f "$KIT_RAM" ] || fail "no kit model $KIT_RAM"
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$KIT_RAM" > "$OUT/fakeram_256x64.v"
MODELS="$OUT/fakeram_256x64.v tb/models/fakeregfile_64x64.v tb/models/icg_model.v"

# RTL file list
[ -f "$RTL_ROOT/design.json" ] || fail "no $RTL_ROOT/design.json"
RTL=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$RTL_ROOT") ||
    fail "file list of $RTL_ROOT/design.json"
echo "RTL $RTL_ROOT"

# Build
# Registers without a reset start from random values, chosen at run time
# by the seed, and every assertion is compiled in.
rm -rf "$OUT/obj" "$OUT/power_up"
verilator --binary --timing --assert --x-initial unique --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP --top-module power_up_tb -j 2 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O1" \
    --Mdir "$OUT/obj" -o "$OUT/power_up" $MODELS $RTL $TEST/power_up_tb.sv > "$OUT/compile.log" 2>&1 ||
    { tail -20 "$OUT/compile.log"; fail "verilator, see $OUT/compile.log"; }
[ -x "$OUT/power_up" ] || fail "no binary $OUT/power_up"

# Runs
# Many seeds are needed. At most of them the random decode clock gate is
# open at the first core edge and loads the steering registers with
# consistent values, which hides a check that reads them unqualified.
SEEDS=${POWER_UP_SEEDS:-$(seq 1 32)}
passed=0
failed=0
for seed in $SEEDS; do
    log=$OUT/seed_$seed.log
    timeout 20 "$OUT/power_up" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q '^pass  power-up' "$log" &&
       ! grep -q '%Error\|%Fatal\|Assertion\|^FAIL' "$log"; then
        passed=$((passed + 1))
        echo "pass  seed $seed"
    else
        failed=$((failed + 1))
        echo "FAIL  seed $seed, exit status $status, see $log"
        grep -m3 '%Error\|%Fatal\|Assertion\|^FAIL' "$log" | sed 's/^/      /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
