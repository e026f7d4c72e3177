#!/bin/bash
# -----------------------------------------------------------------------------
# selftest.sh    Scan shift and reset checks on good and broken inputs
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

# =============================================================================
# Core reset after scan shift
# =============================================================================

reset_run="$(dirname "$0")/run_scan_reset.sh"

expect "core reset after shift" 0 "^SCAN RESET PASS$" "$reset_run" "$netlist" "$chains"

# Shifted data leave ports open, and without a core reset they stay open
expect "no core reset after shift" 1 "^SCAN RESET FAIL SRAM port rule errors \([0-9]+\): .* rule 1" \
    "$reset_run" "$netlist" "$chains" +reset_cycles=0

# A reset that falls one cycle after scan_en lets the shifted core access
# ports for one edge, so the chip must assert rst_n before leaving shift
expect "core reset one cycle late" 1 "^SCAN RESET FAIL SRAM port rule errors \([0-9]+\): .* rule 2" \
    "$reset_run" "$netlist" "$chains" +late_cycles=1

# Tie the core reset term of one port gate's enable low. Walk back from the
# gate through buffers to the OR, and take the input whose buffers and
# inverters lead back to the core reset synchronizer.
gate='u_prev_window.g_bank[2].u_bank.u_write_gate.u_cell'
python3 - "$netlist" "$gate" "$work/no_reset_term.v" <<'EOF'
import re
import sys

netlist, gate, out = sys.argv[1:]

lines = open(netlist).read().split("\n")
start = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(")
pin = re.compile(r"\.(\w+)\(\s*\\?([^()]*?)\s*\)")
single = re.compile(r"__(buf|clkbuf|inv|clkinv)_")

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
    cells[name] = (cell, first, index, pins)
    for output in ("X", "Y"):
        if output in pins:
            driver[pins[output]] = name
    index += 1

def source(net):
    while net in driver and single.search(cells[driver[net]][0]):
        net = cells[driver[net]][3]["A"]
    return cells.get(driver.get(net), ("", 0, 0, {}))

if gate not in cells:
    sys.exit("no cell %s" % gate)
enable = driver.get(cells[gate][3]["GATE"])
while enable and single.search(cells[enable][0]):
    enable = driver.get(cells[enable][3]["A"])
cell, first, last, pins = cells.get(enable, ("", 0, 0, {}))
terms = [name for name in "ABCD" if name in pins and "u_core_reset.second_stage" in source(pins[name])[3].values()]
if not re.search(r"__or\d_", cell) or len(terms) != 1:
    sys.exit("no single core reset term on the enable of %s" % gate)

for line in range(first, last + 1):
    lines[line] = re.sub(r"\.%s\([^()]*\)" % terms[0], ".%s(1'b0)" % terms[0], lines[line])
open(out, "w").write("\n".join(lines))
print("%s.%s tied low in the enable of %s, was %s" % (enable, terms[0], gate, pins[terms[0]]))
EOF
expect "write gate without its reset term" 1 \
    "^SCAN RESET FAIL SRAM port rule errors \(1\): u_prev_window\.g_bank\[2\]\.u_bank\.u_macro port 0 rule 1" \
    "$reset_run" "$work/no_reset_term.v" "$chains"

# Every macro instance removed, so that no port check runs
awk '/^ *sky130_sram_1kbyte_1rw1r_32x256_8 / { skip = 1 } skip && /\);[[:space:]]*$/ { skip = 0; next } !skip' \
    "$netlist" > "$work/no_macros.v"
expect "netlist without macros" 1 "^SCAN RESET FAIL .*0 SRAM macros, not 14" "$reset_run" "$work/no_macros.v" "$chains"

expect "missing netlist for the reset" 1 "^SCAN RESET FAIL" "$reset_run" "$work/none.v" "$chains"
expect "unreadable report line for the reset" 1 "^SCAN RESET FAIL chain report line [0-9]+ unreadable" \
    "$reset_run" "$netlist" "$work/unreadable.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
