#!/usr/bin/env bash
# ============================================================================
# ci.sh -- the checks that run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED in $((SECONDS - start)) s, last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step model      python3 -m unittest discover -s model -p 'test_*.py'
step function   signoff run signoff/polecat_ms.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step bench_s3   make -C tb bench-s3

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------
step synth      make synth
step place      make gplace
step early      signoff run signoff/polecat_ms.toml --early build/pnr/5_gplace.odb --out build/ci/early
step floorplan  make check-floorplan
step scan_shift make build/pnr/5_scan.odb scan-shift

# ----------------------------------------------------------------------------
# Reset behaviour in four states and from power-up
# ----------------------------------------------------------------------------
step four_state make four-state
step power_up   make power-up

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
