#!/usr/bin/env bash
# ============================================================================
# run_checks.sh   The project's test command, as CI runs it
# ============================================================================
# Each step runs even when an earlier one failed, so one run shows every
# failure. A step passes only on exit status 0.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
JOBS=${JOBS:-7}
LOG_DIR=$BUILD/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

report() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($seconds s), log $LOG_DIR/$name.log"
        tail -15 "$LOG_DIR/$name.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$LOG_DIR/$name.log" 2>&1
    report "$name" $? $((SECONDS - start))
}

# Steps that run side by side: step_start NAME COMMAND..., then step_finish NAME
declare -A step_pids step_starts
step_start() {
    local name=$1
    shift
    step_starts[$name]=$SECONDS
    "$@" > "$LOG_DIR/$name.log" 2>&1 &
    step_pids[$name]=$!
}

step_finish() {
    local name=$1
    wait "${step_pids[$name]}"
    report "$name" $? $((SECONDS - ${step_starts[$name]}))
}

# ---------------------------------------------------------------------------
# Reference model and own checks
# ---------------------------------------------------------------------------
step model_tests    python3 -m pytest -q -p no:cacheprovider model/tests
step own_check_negatives bash scripts/test_checks.sh
step script_negatives make BUILD="$BUILD" script-negatives

# ---------------------------------------------------------------------------
# Partition port bench
# ---------------------------------------------------------------------------
step lane_port_bench make BUILD="$BUILD" lane-port-bench

# ---------------------------------------------------------------------------
# Function: lock, design description, bench, coverage and mutants of both levels
# ---------------------------------------------------------------------------
# The clock gates made every simulation about 2.5 times slower, so both
# levels run side by side, JOBS threads each.
step_start top_function  signoff run signoff/sre_top.toml  -j "$JOBS" --only lock,design,bench,coverage,mutants --out "$BUILD/ci/signoff_top_function"
step_start lane_function signoff run signoff/sre_lane.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out "$BUILD/ci/signoff_lane_function"
step_finish top_function
step_finish lane_function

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
