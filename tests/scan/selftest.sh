#!/bin/bash
# -----------------------------------------------------------------------------
# selftest.sh    Scan shift check on good and broken inputs
# -----------------------------------------------------------------------------

set -u

netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/reports/scan_chains.txt}
run="$(dirname "$0")/run_scan_shift.sh"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND..: the command ends with STATUS and prints a line matching PATTERN
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    "$@" > "$work/out" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -qE -- "$pattern" "$work/out"; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got, wanted $status with '$pattern'"
        tail -5 "$work/out"
        failed=$((failed + 1))
    fi
}

# =============================================================================
# Good netlist
# =============================================================================

expect "netlist as stitched" 0 "^SCAN PASS$" "$run" "$netlist" "$chains"

# =============================================================================
# Chain 3 cut in the middle
# =============================================================================

# Walk back from the last flop of chain 3 through the buffers and inverter
# pairs on its scan path, halfway along the chain, and feed that flop from
# the first flop of chain 4 instead.
python3 - "$netlist" "$chains" "$work/cut.v" <<'EOF'
import re
import sys

netlist, report, out = sys.argv[1:]

rows = {}
for line in open(report):
    fields = line.split()
    if len(fields) == 5 and fields[0].isdigit():
        rows[int(fields[0])] = (int(fields[2]), re.sub(r"\\(.)", r"\1", fields[3]), re.sub(r"\\(.)", r"\1", fields[4]))

lines = open(netlist).read().split("\n")
start = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(")
pin = re.compile(r"\.(\w+)\(\s*\\?([^()]*?)\s*\)")
buffer = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)")

cells = {}
driver = {}
index = 0
while index < len(lines):
    found = start.match(lines[index])
    if not found:
        index += 1
        continue
    first = index
    while not lines[index].rstrip().endswith(");"):
        index += 1
    pins = dict(pin.findall(" ".join(lines[first:index + 1])))
    cell, name = found.groups()
    cells[name] = (cell, first, pins)
    if "SCD" in pins and "Q" in pins:
        driver[pins["Q"]] = name
    elif buffer.search(cell) and ("X" in pins or "Y" in pins):
        driver[pins.get("X", pins.get("Y"))] = name
    index += 1

length, _, flop = rows[3]
for _ in range(length // 2):
    net = cells[flop][2]["SCD"]
    while buffer.search(cells[driver[net]][0]):
        net = cells[driver[net]][2]["A"]
    flop = driver[net]

source = cells[rows[4][1]][2]["Q"]
line = cells[flop][1]
while ".SCD(" not in lines[line]:
    line += 1
if not re.fullmatch(r"[A-Za-z_]\w*", source):
    source = "\\%s " % source
lines[line] = re.sub(r"\.SCD\([^()]*\)", lambda _: ".SCD(%s)" % source, lines[line])
open(out, "w").write("\n".join(lines))
print("cut chain 3 at %s, SCD now from %s" % (flop, source))
EOF
expect "chain 3 cut" 1 "^SCAN FAIL chain 3(,|$)" "$run" "$work/cut.v" "$chains"

# =============================================================================
# Missing netlist
# =============================================================================

expect "missing netlist" 1 "^SCAN FAIL" "$run" "$work/none.v" "$chains"

# =============================================================================
# Wrong chain report
# =============================================================================

awk '$1 == "3" { $3 = $3 + 1 } { print }' "$chains" > "$work/long.txt"
expect "chain 3 one flop longer" 1 "^SCAN FAIL chain 3, chain lengths sum to" "$run" "$netlist" "$work/long.txt"

{ cat "$chains"; echo "16"; } > "$work/unreadable.txt"
expect "unreadable report line" 1 "^SCAN FAIL chain report line [0-9]+ unreadable" "$run" "$netlist" "$work/unreadable.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
