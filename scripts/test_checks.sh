#!/bin/bash
# ============================================================================
# test_checks.sh   Floorplan check on known good and bad layouts
# ============================================================================

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
output=${BUILD:-build}/checks
mkdir -p "$output"

passed=0
failed=0

# ---------------------------------------------------------------------------
# One case: the exit code and the checks that must fail
# ---------------------------------------------------------------------------
run_case() {
    local name=$1 layout=$2 want_code=$3 want_failures=$4
    local log=$output/$name.log
    python3 scripts/check_floorplan.py --settings tests/cases/floorplan.targets.json --def "$layout" > "$log" 2>&1
    local code=$?
    local failures
    failures=$(sed -n 's/^FAIL  \(.\{15\}\).*/\1/p' "$log" | sed 's/ *$//' | paste -sd, -)
    if [ "$code" -eq "$want_code" ] && [ "$failures" = "$want_failures" ]; then
        echo "PASS  $name: exit $code, failed checks: ${failures:-none}"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $code (wanted $want_code), failed checks: ${failures:-none} (wanted ${want_failures:-none})"
        sed 's/^/      /' "$log"
        failed=$((failed + 1))
    fi
}

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
all_checks="utilization,pin sides,macros,notch blockage,sram halos,scan chains,scan coverage,scan domains,scan balance,routing layers"

run_case good    tests/cases/floorplan_good.def 0 ""
run_case bad     tests/cases/floorplan_bad.def  1 "pin sides,macros"
run_case missing "$output/absent.def"           1 "$all_checks"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
