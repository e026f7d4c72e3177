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

# A missing DEF is a failure, never a pass
expect "missing DEF" 1 "FAIL cannot run" check "$work/none.def" "$settings"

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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
