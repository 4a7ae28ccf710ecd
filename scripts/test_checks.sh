#!/bin/bash
# ============================================================================
# test_checks.sh   Layout checks on known good and bad cases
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

# ---------------------------------------------------------------------------
# Spare and abstract checks: the exit code, the checks that must fail and
# one line that the log must hold
# ---------------------------------------------------------------------------
kit=$FLOW_HOME/platforms/asap7/lef
spare_lefs="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/fakeram7_64x21.lef $kit/fakeram7_128x64.lef"

judge_case() {
    local name=$1 code=$2 want_code=$3 want_failures=$4 want_line=$5
    local log=$output/$name.log
    local failures
    failures=$(sed -n 's/^FAIL  \(.\{28\}\).*/\1/p' "$log" | sed 's/ *$//' | paste -sd, -)
    if [ "$code" -eq "$want_code" ] && [ "$failures" = "$want_failures" ] && grep -qE -- "$want_line" "$log"; then
        echo "PASS  $name: exit $code, failed checks: ${failures:-none}"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $code (wanted $want_code), failed checks: ${failures:-none} (wanted ${want_failures:-none}), line /$want_line/"
        sed 's/^/      /' "$log"
        failed=$((failed + 1))
    fi
}

spare_case() {
    local name=$1 layout=$2
    shift 2
    # shellcheck disable=SC2086
    python3 scripts/spare_check.py --def "$layout" --lef $spare_lefs --level case --reach-um 15 \
        --area-min-pct 1.5 --area-max-pct 4.0 > "$output/$name.log" 2>&1
    judge_case "$name" $? "$@"
}

lef_case() {
    local name=$1 built=$2
    shift 2
    python3 scripts/lef_compare.py --reference views/sre_lane/sre_lane.lef --built "$built" > "$output/$name.log" 2>&1
    judge_case "$name" $? "$@"
}

# ---------------------------------------------------------------------------
# Spare cases
# ---------------------------------------------------------------------------
spare_checks="layout case,spare groups case,spare ties case,spare reach case,spare area case,spare straps case,spare hops case"

spare_case spares_good         tests/cases/spares_good.def         0 "" \
    '^PASS  spare area case +3\.01%'
spare_case spares_missing_kind tests/cases/spares_missing_kind.def 1 "spare groups case,spare reach case" \
    'spare_g01: nor3 0 missing'
spare_case spares_untied       tests/cases/spares_untied.def       1 "spare ties case" \
    'spare_g00_nand2_0/B: on no net, not on spare_g00_tie'
spare_case spares_out_of_reach tests/cases/spares_out_of_reach.def 1 "spare reach case" \
    '^FAIL  spare reach case +1 of 260 cells beyond 15 um'
spare_case spares_small_area   tests/cases/spares_small_area.def   1 "spare area case" \
    '^FAIL  spare area case +1\.43%'
spare_case spares_under_strap  tests/cases/spares_under_strap.def  1 "spare straps case" \
    'spare_g00_hold_1/A at \(20\.846, 10\.935\) under the VSS strap'
spare_case spares_long_hop     tests/cases/spares_long_hop.def     1 "spare hops case" \
    'u_core\.scan_q\[2\]\$_DFF_P_ to port scan_out\[0\] through spare_g01_flop_0 spare_g01_flop_1: 48\.49 um longer, 39\.52 um allowed'
spare_case spares_none         tests/cases/floorplan_good.def      1 "spare groups case,spare ties case,spare reach case,spare area case,spare straps case,spare hops case" \
    '^FAIL  spare groups case +no spare cells'
spare_case spares_absent       "$output/absent.def"                1 "$spare_checks" \
    'not run: DEF .*absent\.def'

# One placement cut short, so its line no longer parses
sed '0,/+ PLACED ( 2160 1080 ) N ;/s//+ PLACED ( 2160 ) N ;/' tests/cases/spares_good.def > "$output/spares_unparsed.def"
spare_case spares_unparsed     "$output/spares_unparsed.def"       1 "layout case" \
    'placement of u_core\.slice\[0\]\$_SDFF_PP0_ not understood'

# A kit cell name that no LEF holds is an error, not a macro
sed '0,/ICGx4DC_ASAP7_75t_R/s//ICGx9DC_ASAP7_75t_R/' tests/cases/spares_good.def > "$output/spares_unknown.def"
spare_case spares_unknown      "$output/spares_unknown.def"        1 "layout case" \
    'masters in no LEF: ICGx9DC_ASAP7_75t_R'

# The strap pair moved to M4, so no M5 stripe is left to check against
sed '/^SPECIALNETS/,/^END SPECIALNETS/s/ M5 / M4 /' tests/cases/spares_good.def > "$output/spares_no_straps.def"
spare_case spares_no_straps    "$output/spares_no_straps.def"      1 "spare straps case" \
    '^FAIL  spare straps case +no M5 stripes in the SPECIALNETS'

# The last spare flop's QN left open, so it ends no chain hop
sed 's/( spare_g01_flop_1 QN ) //' tests/cases/spares_good.def > "$output/spares_open_chain.def"
spare_case spares_open_chain   "$output/spares_open_chain.def"     1 "spare hops case" \
    'spare_g01_flop_1/QN: on no net'

# ---------------------------------------------------------------------------
# Spare inventory: a table from the good case, and none without spares
# ---------------------------------------------------------------------------
inventory_case() {
    local name=$1 layout=$2 want_code=$3 want_line=$4
    local table=$output/$name.rst
    rm -f "$table"
    # shellcheck disable=SC2086
    python3 scripts/spare_inventory.py --def "$layout" --lef $spare_lefs --out "$table" > "$output/$name.log" 2>&1
    local code=$?
    local found=0
    if [ -n "$want_line" ]; then
        grep -qE -- "$want_line" "$table" 2>/dev/null && found=1
    else
        [ -e "$table" ] || found=1
    fi
    if [ "$code" -eq "$want_code" ] && [ "$found" -eq 1 ]; then
        echo "PASS  $name: exit $code"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $code (wanted $want_code), table line /$want_line/"
        sed 's/^/      /' "$output/$name.log"
        failed=$((failed + 1))
    fi
}

inventory_case spares_inventory      tests/cases/spares_good.def    0 \
    '^spare_g01_hold_1 +HB2xp67_ASAP7_75t_R +hold +spare_g01 '
inventory_case spares_inventory_none tests/cases/floorplan_good.def 1 ""

# ---------------------------------------------------------------------------
# Abstract cases
# ---------------------------------------------------------------------------
# The bad abstracts are made from the released lane view: the first shape of
# chain_in[0] moved 0.1 um east, and chain_in[1] left out.
awk '/^  PIN chain_in\[0\]$/ { pin = 1 }
     pin && $1 == "RECT" { $2 += 0.1; $4 += 0.1; $0 = "        " $0; pin = 0 }
     { print }' views/sre_lane/sre_lane.lef > "$output/lef_moved.lef"
awk '/^  PIN chain_in\[1\]$/ { skip = 1 }
     !skip { print }
     /^  END chain_in\[1\]$/ { skip = 0 }' views/sre_lane/sre_lane.lef > "$output/lef_missing.lef"

lef_case lef_same    views/sre_lane/sre_lane.lef 0 "" \
    '^PASS  pin shapes sre_lane'
lef_case lef_moved   "$output/lef_moved.lef"     1 "pin shapes sre_lane" \
    'chain_in\[0\]: M[0-9] RECT .* moved by \(0\.1000, 0\.0000\)'
lef_case lef_missing "$output/lef_missing.lef"   1 "pin names sre_lane" \
    'chain_in\[1\]: missing'
lef_case lef_absent  "$output/absent.lef"        1 "outline,pin names,pin types,pin shapes" \
    'not run: LEF .*absent\.lef'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
