#!/bin/bash
# -----------------------------------------------------------------------------
# run_scan_reset.sh    Core reset after scan shift with the port check
# -----------------------------------------------------------------------------

# run_scan_reset.sh [NETLIST [CHAINS [PLUSARG..]]]: the plusargs go to the
# bench, for example +reset_cycles=0

set -u

netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/reports/scan_chains.txt}
shift $(($# < 2 ? $# : 2))
limit=${SCAN_TIMEOUT:-600}

for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "SCAN RESET FAIL: $file does not exist"
        exit 1
    fi
done
netlist=$(realpath "$netlist")
chains=$(realpath "$chains")

cd "$(dirname "$0")/../.."
log=build/scan/scan_reset.log

# Shift, reset and idle
timeout "$limit" make -s --no-print-directory scan-reset SCAN_NETLIST="$netlist" SCAN_CHAINS="$chains" \
    SCAN_RESET_ARGS="$*"
status=$?

if [ "$status" -eq 124 ]; then
    echo "SCAN RESET FAIL: no verdict within $limit s"
    exit 1
fi
if [ "$status" -ne 0 ] || [ ! -f "$log" ]; then
    grep -q "^SCAN RESET FAIL" "$log" 2> /dev/null \
        || echo "SCAN RESET FAIL: simulation ended with status $status, see $log"
    exit 1
fi
[ "$(grep "^SCAN RESET " "$log" | tail -1)" = "SCAN RESET PASS" ]
