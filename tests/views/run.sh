#!/usr/bin/env bash
# ============================================================================
# run.sh -- read-back of the hand-off views
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

TEST=tests/views
VIEWS=${VIEWS:-build/views}
OUT=${READBACK_OUT:-$VIEWS/readback}
CORNERS="slow typical fast"
JOBS=${READBACK_JOBS:-3}
mkdir -p "$OUT"

passed=0
failed=0
pass() { echo "pass  $*"; passed=$((passed + 1)); }
fail() { echo "FAIL  $*"; failed=$((failed + 1)); }
finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# Session $1 by tool $2 with settings after them. It passes only with a
# zero exit, its closing line and every section named in SECTIONS.
session() {
    local name=$1 tool=$2
    shift 2
    local log=$OUT/$name.log
    env VIEWS="$VIEWS" READBACK_OUT="$OUT" READBACK_NAME="$name" "$@" \
        $tool $TEST/readback.tcl > "$log" 2>&1
    local status=$?
    local missing=""
    for title in "${SECTIONS[@]}"; do
        grep -q "^== $title" "$log" || missing="$missing '$title'"
    done
    if [ $status -ne 0 ] || ! grep -q "^readback $name done$" "$log" || [ -n "$missing" ]; then
        { grep '^FAIL ' "$log" || tail -5 "$log"; } | sed 's/^/      /'
        fail "$name: exit $status${missing:+, sections missing:$missing}, see $log"
        return 1
    fi
    pass "$name"
}

# ----------------------------------------------------------------------------
# Every view present
# ----------------------------------------------------------------------------
views="polecat_ms.gds polecat_ms.lef polecat_ms.v polecat_ms_func.sdc polecat_ms_shift.sdc"
for corner in $CORNERS; do
    views="$views polecat_ms_${corner}_late.lib polecat_ms_${corner}_early.lib polecat_ms_$corner.spef"
done
for view in $views; do
    [ -s "$VIEWS/$view" ] || fail "no view $VIEWS/$view"
done
[ "$failed" -eq 0 ] || finish
pass "all $(echo $views | wc -w) views present in $VIEWS"

# ----------------------------------------------------------------------------
# GDS, in KLayout
# ----------------------------------------------------------------------------
outline=$(${PYTHON_EXE:-python3} - "$VIEWS/polecat_ms.gds" <<'EOF' 2> "$OUT/gds.log"
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != ["polecat_ms"]:
    sys.exit(f"top cells {tops}, expected polecat_ms alone")
box = layout.top_cells()[0].dbbox()
if box.left != 0 or box.bottom != 0:
    sys.exit(f"outline starts at ({box.left}, {box.bottom}), not at the origin")
print(f"{box.right:.3f} {box.top:.3f}")
EOF
)
if [ -n "$outline" ]; then
    pass "gds: top cell polecat_ms, outline ${outline/ / x } um"
else
    fail "gds: $(tail -1 "$OUT/gds.log")"
    outline="0 0"
fi

# ----------------------------------------------------------------------------
# LEF in OpenROAD, then each corner's models and flat timing in OpenSTA
# ----------------------------------------------------------------------------
SECTIONS=("LEF macro" "LEF pins by group" "LEF supply pins")
session lef "openroad -no_init -exit" READBACK_CHECK=lef READBACK_GDS_OUTLINE="$outline"

# The corners run side by side, READBACK_JOBS at a time (all three by
# default). Each flat session times with four threads.
for corner in $CORNERS; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    (
        SECTIONS=("Liberty $corner" "Model arcs of some pins" "Model path through" "Model port arcs"
                  "Model clock to output by load" "Model checks by input transition")
        session model_late_$corner "sta -no_init -exit" READBACK_CHECK=model READBACK_CORNER=$corner \
            READBACK_SIDE=late
        SECTIONS+=("Early model beside the late model")
        session model_early_$corner "sta -no_init -exit" READBACK_CHECK=model READBACK_CORNER=$corner \
            READBACK_SIDE=early
        SECTIONS=("Parasitics $corner" "Checks func $corner" "Clock insertion $corner" "Flat port arcs"
                  "Flat clock to output by load" "Flat checks by input transition")
        session flat_$corner "sta -no_init -exit" READBACK_CHECK=flat READBACK_CORNER=$corner READBACK_MODE=func
    ) > "$OUT/corner_$corner.txt" &
done
wait
for corner in $CORNERS; do
    cat "$OUT/corner_$corner.txt"
    passed=$((passed + $(grep -c '^pass ' "$OUT/corner_$corner.txt")))
    failed=$((failed + $(grep -c '^FAIL ' "$OUT/corner_$corner.txt")))
done

SECTIONS=("Parasitics slow" "Checks shift slow")
session flat_shift_slow "sta -no_init -exit" READBACK_CHECK=flat READBACK_CORNER=slow READBACK_MODE=shift

# ----------------------------------------------------------------------------
# Models beside flat timing, the late model's checks and late arcs, then
# the early model's hold checks and early arcs, each arc also at every load
# point and midpoint of the tables
# ----------------------------------------------------------------------------
for corner in $CORNERS; do
    for side in late early; do
        SECTIONS=("Model $side: " "Model $side: clock to output by load"
                  "Model $side: setup and hold by input transition")
        session ${side}_$corner tclsh READBACK_CHECK=compare READBACK_CORNER=$corner READBACK_SIDE=$side
        sed -n '/^== Model .* beside flat timing/,/most unsafe/p' "$OUT/${side}_$corner.log"
    done
done

finish
