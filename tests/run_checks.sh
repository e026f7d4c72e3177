#!/bin/bash
# -----------------------------------------------------------------------------
# run_checks.sh    The flow's own checks on good and broken inputs
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

placed=build/flow/6_detail_place.def
settings=flow/settings.tcl
lefs=build/kit/lef.list
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# expect NAME STATUS TEXT COMMAND..: the command ends with STATUS and prints TEXT
expect() {
    local name=$1 status=$2 text=$3
    shift 3
    "$@" > "$work/out" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && { [ -z "$text" ] || grep -q -- "$text" "$work/out"; }; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got, wanted $status with '$text'"
        tail -5 "$work/out"
        failed=$((failed + 1))
    fi
}

# =============================================================================
# Withdrawn SRAM shape
# =============================================================================

expect "withdrawn shape in RTL" 1 "withdrawn SRAM sky130_sram_2kbyte_1rw1r_32x512_8 is used" \
    python3 flow/kit.py --check tests/flow/withdrawn_sram.v
expect "design RTL is clean" 0 "none uses" \
    python3 flow/kit.py --check $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
expect "kit lists hold no 512x32" 1 "" grep -l 32x512 build/kit/lef.list build/kit/gds.list build/kit/liberty_ss_100C_1v60.list

# =============================================================================
# Floorplan check
# =============================================================================

check() { python3 scripts/check_floorplan.py --def "$1" --settings "$2" --lef-list "$lefs"; }

expect "placed design" 0 "0 failed" check "$placed" "$settings"

# A north bank turned to R0
awk '!turned && /u_prev_window/ && / FS \+ HALO/{sub(/ FS \+ HALO/, " N + HALO"); turned=1} {print}' \
    "$placed" > "$work/turned.def"
expect "north bank turned" 1 "FAIL north row" check "$work/turned.def" "$settings"

# Two north banks swapped
awk '/^    - u_prev_window\.g_bank\\\[[01]\\\]\.u_bank\.u_macro sky130_sram/ { sub(/g_bank\\\[0/, "g_bank\\[x"); sub(/g_bank\\\[1/, "g_bank\\[0"); sub(/g_bank\\\[x/, "g_bank\\[1") } {print}' \
    "$placed" > "$work/swapped.def"
expect "banks out of order" 1 "FAIL bank order" check "$work/swapped.def" "$settings"

# Halos dropped
sed 's/ + HALO [0-9 ]*;/ ;/' "$placed" > "$work/no_halo.def"
expect "halos dropped" 1 "FAIL halos" check "$work/no_halo.def" "$settings"

# Channel blockages dropped
grep -v 'PLACEMENT + SOFT' "$placed" > "$work/open.def"
expect "channels left open" 1 "FAIL previous keep-outs" check "$work/open.def" "$settings"

# A chain cut: the first scan data pin among the nets taken off
awk '/^NETS /{nets=1} nets && !cut && / SCD \)/{sub(/\( [^ ]* SCD \)/, ""); cut=1} {print}' "$placed" > "$work/cut.def"
expect "chain cut" 1 "FAIL chain count" check "$work/cut.def" "$settings"

# Settings that no longer hold the targets
sed 's/^set CORE_UTILIZATION .*/set CORE_UTILIZATION     70/' "$settings" > "$work/dense.tcl"
expect "utilization target moved" 1 "FAIL utilization" check "$placed" "$work/dense.tcl"
sed 's/^set MAX_ROUTING_LAYER .*/set MAX_ROUTING_LAYER    met5/' "$settings" > "$work/met5.tcl"
expect "signals on met5" 1 "FAIL routing layers" check "$placed" "$work/met5.tcl"

# A die off the frozen outline
sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 3200000 2005600 ) ;/' "$placed" > "$work/wide.def"
expect "die off the frozen outline" 1 "FAIL frozen outline" check "$work/wide.def" "$settings"

# A missing DEF is a failure, never a pass
expect "missing DEF" 1 "FAIL cannot run" check "$work/none.def" "$settings"

# =============================================================================
# Start utilization of the frozen core
# =============================================================================

areas=tests/cases/floorplan_areas
target=$(awk '$2 == "CORE_UTILIZATION" { print $3 }' "$settings")
drift=$(awk '$2 == "utilization_drift" { print $3 }' "$settings")
utilization() { python3 scripts/start_utilization.py "$1" --target "$target" --tolerance "$drift"; }

expect "frozen netlist" 0 "PASS start utilization 57.97%" utilization $areas/frozen.txt
expect "floorplan of the build" 0 "PASS start utilization" utilization build/flow/reports/floorplan_area.txt

# Cells grown by an eighth, and shrunk by a tenth
expect "netlist grown" 1 "FAIL start utilization 59.28%" utilization $areas/grown.txt
sed 's/^cell_area_um2 .*/cell_area_um2    610000.0000/' $areas/frozen.txt > "$work/shrunk.txt"
expect "netlist shrunk" 1 "FAIL start utilization 56.90%" utilization "$work/shrunk.txt"

grep -v '^tap_width_um' $areas/frozen.txt > "$work/no_tap.txt"
expect "tap width missing" 1 "FAIL cannot run: .* no tap_width_um" utilization "$work/no_tap.txt"
sed 's/^macros .*/macros           fourteen/' $areas/frozen.txt > "$work/text.txt"
expect "macro count not a number" 1 "FAIL cannot run" utilization "$work/text.txt"

# =============================================================================
# Early sign-off verdict
# =============================================================================

report=tests/cases/early_report/report.json
early() { python3 scripts/check_early.py "$1" --modes func shift; }

expect "early run in both modes" 0 "check_early: PASS" early $report

sed 's/"verdict": "PARTIAL"/"verdict": "FAIL"/' $report > "$work/early_fail.json"
expect "early verdict FAIL" 1 "FAIL verdict FAIL" early "$work/early_fail.json"

# The shift mode left out, its items named as func
sed 's#/shift"#/func"#' $report > "$work/early_func.json"
expect "shift mode not judged" 1 "FAIL check sdc judged no item in mode shift" early "$work/early_func.json"

sed '0,/"status": "pass"/s//"status": "fail"/' $report > "$work/early_check.json"
expect "failed check in a PARTIAL report" 1 "FAIL check lock: fail" early "$work/early_check.json"

expect "missing early report" 1 "FAIL cannot run" early "$work/none.json"

python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["checks"]["lock"]["status"] = "n/a"; json.dump(r, open(sys.argv[2], "w"))' \
    $report "$work/early_nolock.json"
expect "lock not applicable" 0 "check_early: PASS" early "$work/early_nolock.json"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["checks"]["placement"]; json.dump(r, open(sys.argv[2], "w"))' \
    $report "$work/early_noplace.json"
expect "placement check missing" 1 "FAIL check placement did not run" early "$work/early_noplace.json"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["checks"]["sdc"]["status"] = "n/a"; json.dump(r, open(sys.argv[2], "w"))' \
    $report "$work/early_nosdc.json"
expect "sdc not applicable" 1 "FAIL check sdc: n/a" early "$work/early_nosdc.json"

# =============================================================================
# Four-state reset check
# =============================================================================

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
expect "control outputs known after reset" 0 "XCHECK PASS" make --no-print-directory xcheck

# The stream's valid flop without its reset value
sed 's/      m_axis_tvalid <= 1.b0;/      m_axis_tvalid <= m_axis_tvalid;/' rtl/mci_output_packer.sv > "$work/mci_output_packer.sv"
expect "stream valid without reset" 2 "XCHECK FAIL" \
    make --no-print-directory xcheck XCHECK_DIR="$work/xcheck" \
        XCHECK_FILES="${rtl/rtl\/mci_output_packer.sv/$work/mci_output_packer.sv}"

# =============================================================================
# Final layout gate
# =============================================================================

reports=build/flow/reports
gate() { python3 scripts/check_gate.py --reports "$1" --pending "$2"; }
gate_copy() { mkdir -p "$work/$1" && cp $reports/gate_func.* $reports/gate_shift.* "$work/$1/"; }

expect "final layout gate" 0 "GATE PASS" gate "$reports" signoff/pending

# An unrouted net
gate_copy unrouted
sed -i 's/^unrouted_nets .*/unrouted_nets                    3/' "$work/unrouted/gate_func.txt"
expect "unrouted net" 1 "FAIL func routes" gate "$work/unrouted" signoff/pending

# A router violation that no open item lists
gate_copy violation
sed -i 's/^router_violations .*/router_violations                2/' "$work/violation/gate_shift.txt"
grep -v '^mci:routing' signoff/pending > "$work/pending"
expect "router violation" 1 "FAIL shift router" gate "$work/violation" "$work/pending"

# A constraint that matches nothing
gate_copy unmatched
sed -i '/^GATE sdc func end/i [WARNING STA-0366] port '"'"'vec_valid_n'"'"' not found.' "$work/unmatched/gate_func.log"
expect "unmatched constraint" 1 "FAIL func constraints" gate "$work/unmatched" signoff/pending

# An unconstrained endpoint
gate_copy endpoint
sed -i '/^GATE setup shift end/i Warning: There are 1 unconstrained endpoints.\n  u_packer.advance$_DFF_PP1_/D' "$work/endpoint/gate_shift.log"
expect "unconstrained endpoint" 1 "FAIL shift endpoints" gate "$work/endpoint" signoff/pending

# Negative setup slack that no open item lists
gate_copy slack
awk '/^GATE slack setup\/func\/ss begin/ { inside = 1 } inside && /\(MET\)/ { sub(/ +[0-9.]+ \(MET\)/, " -0.12 (VIOLATED)"); inside = 0 } { print }' \
    $reports/gate_func.log > "$work/slack/gate_func.log"
grep -v '^mci:slack' signoff/pending > "$work/pending"
expect "negative slack" 1 "FAIL setup/func/ss slack" gate "$work/slack" "$work/pending"

# An illegal macro, and a missing report
gate_copy macro
sed -i 's/^illegal_macros .*/illegal_macros                   1/' "$work/macro/gate_func.txt"
expect "illegal macro" 1 "FAIL func macros" gate "$work/macro" signoff/pending
gate_copy missing
rm "$work/missing/gate_shift.log"
expect "missing gate log" 1 "FAIL shift reports" gate "$work/missing" signoff/pending

# A supply pin left open
gate_copy supply
sed -i 's/^unconnected_supply_pins .*/unconnected_supply_pins          4/' "$work/supply/gate_func.txt"
expect "unconnected supply" 1 "FAIL func supplies" gate "$work/supply" signoff/pending

# =============================================================================
# Scan output removal for the final equivalence check
# =============================================================================

expect "scan outputs removed" 0 "wire \[15:0\] scan_out;" \
    python3 scripts/remove_ports.py build/flow/final.v --top mci --port scan_out
expect "unknown port refused" 1 "has no port" \
    python3 scripts/remove_ports.py build/flow/final.v --top mci --port scan_outs

# =============================================================================
# Abstract of the hand-off views
# =============================================================================

# The small block of tests/cases/abstract, streamed and given drawn pins as
# make handoff does with the final layout
python_kl=${PYTHON_EXE:-/opt/eda/bin/python}
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/sky130hd.lyt
case=tests/cases/abstract
head -1 "$lefs" > "$work/tech.list"
: > "$work/cells.list"
"$python_kl" flow/stream_gds.py --def $case/block.def --top tiny --tech "$tech" \
    --lef-list "$work/tech.list" --gds-list "$work/cells.list" --out "$work/streamed.gds" > /dev/null
"$python_kl" scripts/handoff_gds.py --gds "$work/streamed.gds" --tech "$tech" --out "$work/block.gds" > /dev/null
abstract() {
    "$python_kl" scripts/check_abstract.py --lef "$1" --gds "$2" --def $case/block.def --tech "$tech" \
        --lef-list "$work/tech.list"
}

expect "abstract matches GDS and DEF" 0 "ABSTRACT PASS" abstract $case/block.lef "$work/block.gds"

# A pin moved to another edge
sed 's/RECT  0 14.85 0.8 15.15 ;/RECT  30 29.7 30.8 30 ;/' $case/block.lef > "$work/moved.lef"
expect "pin on another edge" 1 "FAIL pin c_in: no GDS pin shape" abstract "$work/moved.lef" "$work/block.gds"

# A pin on another layer
sed '/PIN d_out/,/END d_out/ s/LAYER met3/LAYER met4/' $case/block.lef > "$work/layer.lef"
expect "pin on another layer" 1 "FAIL pin d_out: 1 LEF shapes not in the DEF" abstract "$work/layer.lef" "$work/block.gds"

# A strap end without its supply pin
sed '/RECT  36 9.2 40 10.8 ;/d' $case/block.lef > "$work/supply.lef"
expect "strap end without supply pin" 1 "ends at the east edge without a supply pin" \
    abstract "$work/supply.lef" "$work/block.gds"

# An obstruction that leaves half of the straps open
awk '/^  OBS/ { obs = 1 } obs && /LAYER met5/ { met5 = 1 } met5 && /RECT/ { sub(/RECT  0 0 40 30/, "RECT  0 0 20 30"); met5 = 0 } { print }' \
    $case/block.lef > "$work/open.lef"
expect "obstruction short of the straps" 1 "met5.drawing: GDS shapes outside the obstructions" \
    abstract "$work/open.lef" "$work/block.gds"

# The stream's own GDS, whose pins carry no drawn metal
expect "pins without drawn metal" 1 "FAIL pin a_in: GDS has no drawn met2" abstract $case/block.lef "$work/streamed.gds"

# A missing abstract is a failure, never a pass
expect "missing abstract" 1 "FAIL cannot run" abstract "$work/none.lef" "$work/block.gds"

# =============================================================================
# Pins of the abstract against a released list
# =============================================================================

case=tests/cases/abstract_pins
pins() { python3 scripts/abstract_pins.py compare "$1" "${2:-$case/block_pins.txt}"; }

expect "abstract matches its list" 0 "PINS MATCH" pins $case/block.lef
python3 scripts/abstract_pins.py list $case/block.lef --source "the small block" > "$work/block_pins.txt"
expect "list written again unchanged" 0 "" diff <(tail -n +2 $case/block_pins.txt) <(tail -n +2 "$work/block_pins.txt")

expect "pin moved" 1 "FAIL pin a_in: shapes met2 10 0 10.14 0.485 in the list, met2 12.3 0 12.44 0.485" \
    pins $case/moved_pin.lef
expect "pin renamed" 1 "FAIL pin b_out: in the list, not in the LEF" pins $case/renamed_pin.lef
expect "pin on another layer" 1 "FAIL pin c_in: shapes met3 .* in the list, met4" pins $case/changed_layer.lef
expect "pin missing" 1 "FAIL pin d_out\[1\]: in the list, not in the LEF" pins $case/missing_pin.lef
expect "supply pin short of a strap end" 1 "FAIL pin VSS: shapes met5 36 19.2 40 20.8 in the list, none" \
    pins $case/missing_supply.lef
expect "outline changed" 1 "FAIL size: 40 30 in the list, 40 32 in the LEF" pins $case/changed_outline.lef

# Unparsed lines and missing files are failures, never a pass
expect "unparsed LEF line" 1 "unparsed line 'DIRECTON INPUT ;'" pins $case/unparsed_line.lef
expect "unparsed list line" 1 "unparsed line 'pin a_in INPUT'" pins $case/block.lef $case/unparsed_line.txt
expect "list of an unparsed LEF" 1 "FAIL cannot run" \
    python3 scripts/abstract_pins.py list $case/unparsed_line.lef --source "a bad abstract"
expect "missing abstract" 1 "PINS DIFFER" pins "$work/none.lef"
expect "missing list" 1 "PINS DIFFER" pins $case/block.lef "$work/none.txt"

# The make target, given the small block's abstract in place of the block's
mkdir -p "$work/handoff" && cp $case/block.lef "$work/handoff/mci.lef"
expect "handoff-pins on another abstract" 2 "FAIL macro: mci in the list, tiny in the LEF" \
    make --no-print-directory handoff-pins HANDOFF_DIR="$work/handoff"

# =============================================================================
# Read-back of the timing models
# =============================================================================

# One input and one output of tests/cases/readback, flat and through a model
readback() { python3 scripts/compare_readback.py --readback "$1" --views tests/cases/readback --corners tt; }
mkdir -p "$work/readback"
cp tests/cases/readback/*.json "$work/readback/"

expect "model arcs equal the block's" 0 "READBACK PASS" readback tests/cases/readback

# A clock-to-output 50 ps longer in the model
sed -i 's/3.592e-09/3.642e-09/g' "$work/readback/model_tt.json"
expect "model arc off by 50 ps" 1 "FAIL tt: output m_axis_tdata\[0\] clock to output, max" readback "$work/readback"

# An input that the model does not time
cp tests/cases/readback/model_tt.json "$work/readback/"
python3 - "$work/readback/model_tt.json" <<'PYTHON'
import json, sys
document = json.load(open(sys.argv[1]))
document["paths"][0]["report"]["checks"] = []
json.dump(document, open(sys.argv[1], "w"))
PYTHON
expect "input without a model path" 1 "has a path on one side only" readback "$work/readback"

# A missing side is a failure, never a pass
rm "$work/readback/model_tt.json"
expect "missing model side" 1 "FAIL cannot run" readback "$work/readback"

# The shift case at ff beside the func case at tt, read in one run as make
# handoff-check reads both modes
both_modes() { python3 scripts/compare_readback.py --readback "$1" --views "$1" --corners tt --shift-corners ff; }
rm -rf "$work/readback" && cp -r tests/cases/readback "$work/readback"

expect "shift model arcs equal the block's" 0 "READBACK PASS" both_modes tests/cases/readback

# A shift clock-to-output 50 ps longer in the model
sed -i 's/2.027e-09/2.077e-09/g' "$work/readback/model_shift_ff.json"
expect "shift model arc off by 50 ps" 1 "FAIL shift ff: output scan_out\[3\] clock to output, max" \
    both_modes "$work/readback"

# A shift model whose clock tree is 50 ps late
cp tests/cases/readback/model_shift_ff.json "$work/readback/"
sed -i 's/values("1.395")/values("1.445")/' "$work/readback/mci_shift_ff.lib"
expect "shift clock tree off by 50 ps" 1 "FAIL shift ff: clk insertion, greatest" both_modes "$work/readback"

# A func read-back in place of the shift one
cp tests/cases/readback/mci_shift_ff.lib "$work/readback/"
sed -i 's/"mode": "shift"/"mode": "func"/' "$work/readback/model_shift_ff.json"
expect "func side under the shift name" 1 "FAIL cannot run: .* written for model func ff" both_modes "$work/readback"

# A missing shift model is a failure, never a pass
cp tests/cases/readback/model_shift_ff.json "$work/readback/"
rm "$work/readback/mci_shift_ff.lib"
expect "missing shift model" 1 "FAIL cannot run: .*mci_shift_ff.lib" both_modes "$work/readback"

# =============================================================================
# Scan shift, clock sinks, IR drop and the netlist bench
# =============================================================================

expect "scan shift and reset on good and broken inputs" 0 "" tests/scan/selftest.sh
expect "clock and IR checks on good and broken inputs" 0 "" tests/checks/selftest_clocks_ir.sh
expect "netlist bench on a broken netlist" 0 "" tests/netlist/selftest.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
