#!/bin/bash
# ============================================================================
# test_sim_checks.sh   Scan shift and reset checks on good and bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD:-build}
output=$build/sim_checks/negative
lane_netlist=${LANE_NETLIST:-$build/sre_lane/placed.v}
lane_report=${LANE_REPORT:-$build/sre_lane/place.log}
rm -rf "$output"
mkdir -p "$output"

passed=0
failed=0

# ---------------------------------------------------------------------------
# One case: a make target, its settings, and the outcome it must give
# ---------------------------------------------------------------------------
# A case passes when the exit code is the wanted one and the log holds the
# wanted line, so a bad input must fail for the stated reason.
run_case() {
    local name=$1 want_code=$2 want_line=$3
    shift 3
    local log=$output/$name.log
    local start=$SECONDS
    make -s --no-print-directory -f tools/sim.mk BUILD="$build" SIM_DIR="$output/$name" XCHECK_DIR="$output/$name/xcheck" \
        "$@" > "$log" 2>&1
    local code=$?
    [ "$code" -ne 0 ] && code=1
    if [ "$code" -eq "$want_code" ] && grep -qF -- "$want_line" "$log"; then
        echo "PASS  $name: exit $code in $((SECONDS - start)) s, \"$want_line\""
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $code (wanted $want_code), \"$want_line\" not seen"
        tail -20 "$log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# Copy of a netlist with one pin of one instance tied to a constant.
tie_pin() {
    local netlist=$1 instance=$2 pin=$3 value=$4 copy=$5
    python3 - "$netlist" "$instance" "$pin" "$value" "$copy" <<'EOF'
import re
import sys

netlist, instance, pin, value, copy = sys.argv[1:]
text = open(netlist).read()
start = text.find(instance + " ")
if start < 0:
    sys.exit("instance %s not found" % instance)
end = text.find(";", start)
body = text[start:end]
edited, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, value), body)
if count != 1:
    sys.exit("pin %s of %s not found" % (pin, instance))
open(copy, "w").write(text[:start] + edited + text[end:])
EOF
}

# Flop at a position of a chain, from the listing of a good run.
chain_flop() {
    awk -v chain="$2" -v position="$3" '$1 == chain && $2 == position { print $3 }' "$1"
}

# ---------------------------------------------------------------------------
# Scan shift on the lane netlist
# ---------------------------------------------------------------------------
run_case scan_good 0 "scan shift PASS: 4 chains" \
    scan-shift-lane SCAN_LANE_NETLIST="$lane_netlist" SCAN_LANE_REPORT="$lane_report"

listing=$output/scan_good/scan_lane/chains.txt
broken_flop=$(chain_flop "$listing" 1 600)
previous_flop=$(chain_flop "$listing" 1 599)
disabled_flop=$(chain_flop "$listing" 2 400)

# Chain 1 cut at position 600, whose scan input is tied low
tie_pin "$lane_netlist" "$broken_flop" SI "1'b0" "$output/lane_broken.v" || echo "no copy for scan_broken"
run_case scan_broken 1 "chain 1 (scan_in[1]): chain broken behind flop $previous_flop" \
    scan-shift-lane SCAN_LANE_NETLIST="$output/lane_broken.v" SCAN_LANE_REPORT=

# Chain 2 intact in structure, but its flop at position 400 never shifts
tie_pin "$lane_netlist" "$disabled_flop" SE "1'b0" "$output/lane_no_shift.v" || echo "no copy for scan_no_shift"
run_case scan_no_shift 1 "chain 2: bit" \
    scan-shift-lane SCAN_LANE_NETLIST="$output/lane_no_shift.v" SCAN_LANE_REPORT=

# The flow's listing one flop longer than chain 3
awk '$1 == "chain" && $2 == 3 && $5 == "flops" { $4 = $4 + 1 } { print }' "$lane_report" > "$output/place_longer.log"
run_case scan_report 1 "chain 3: 807 flops traced, 808 in the flow report" \
    scan-shift-lane SCAN_LANE_NETLIST="$lane_netlist" SCAN_LANE_REPORT="$output/place_longer.log"

# ---------------------------------------------------------------------------
# Unknown values after reset on the RTL
# ---------------------------------------------------------------------------
run_case xcheck_good 0 "xcheck PASS" xcheck

# The event queue's fill count without its reset, so status_valid stays unknown
rtl_copy=$output/rtl_no_reset
mkdir -p "$rtl_copy"
cp rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv "$rtl_copy"/
sed -i "/^ *fill_q *<= *'0;/d" "$rtl_copy/top_status.sv"
cmp -s rtl/top/top_status.sv "$rtl_copy/top_status.sv" && echo "top_status.sv copy is unchanged"
run_case xcheck_no_reset 1 "status_valid is unknown" \
    xcheck XCHECK_RTL="$(ls "$rtl_copy"/*.sv | tr '\n' ' ')"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
