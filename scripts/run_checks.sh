#!/usr/bin/env bash
# ============================================================================
# run_checks.sh   The project's test command, as CI runs it
# ============================================================================
# Each step runs even when an earlier one failed, so one run shows every
# failure. A step passes only on exit status 0.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
JOBS=${JOBS:-8}
LOG_DIR=$BUILD/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), log $LOG_DIR/$name.log"
        tail -15 "$LOG_DIR/$name.log" | sed 's/^/      /'
    fi
}

# ---------------------------------------------------------------------------
# Reference model and own checks
# ---------------------------------------------------------------------------
step model_tests    python3 -m pytest -q -p no:cacheprovider model/tests
step own_check_negatives bash scripts/test_checks.sh
step script_negatives make BUILD="$BUILD" script-negatives

# ---------------------------------------------------------------------------
# Function: lock, design description, bench, coverage and mutants of both levels
# ---------------------------------------------------------------------------
step top_function  signoff run signoff/sre_top.toml  -j "$JOBS" --only lock,design,bench,coverage,mutants --out "$BUILD/ci/signoff_top_function"
step lane_function signoff run signoff/sre_lane.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out "$BUILD/ci/signoff_lane_function"

# ---------------------------------------------------------------------------
# Partition flow through placement, equivalence, early sign-off
# ---------------------------------------------------------------------------
step lane_flow      make BUILD="$BUILD" lane-ci
step lane_floorplan python3 scripts/check_floorplan.py --settings flow/sre_lane/targets.json --def "$BUILD/sre_lane/placed.def"

# ---------------------------------------------------------------------------
# Top: synthesis against the partition's views, early sign-off
# ---------------------------------------------------------------------------
step top_early      make BUILD="$BUILD" top-early-synth

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
