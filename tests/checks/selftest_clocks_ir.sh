#!/bin/bash
# -----------------------------------------------------------------------------
# selftest_clocks_ir.sh    Clock and IR checks on good and broken inputs
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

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
    if [ "$got" -eq "$status" ] && grep -q -- "$text" "$work/out"; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got, wanted $status with '$text'"
        tail -5 "$work/out"
        failed=$((failed + 1))
    fi
}

# =============================================================================
# Clock sinks
# =============================================================================

# Three corners, registers within 0.1 ns, the 28 SRAM pins in their middle
awk 'BEGIN {
    print "corner,clock,pin,kind,arrival_ns"
    split("ss 1.60 tt 1.20 ff 0.90", corners, " ")
    split("u_prev_window u_next_window u_conditioner", windows, " ")
    split("6 6 2", banks, " ")
    for (c = 1; c < 6; c += 2) {
        corner = corners[c]; base = corners[c + 1]
        for (flop = 0; flop < 20; flop++)
            printf "%s,clk,u_stager.line_q[%d]$_DFF_P_/CLK,register,%.3f\n", corner, flop, base + flop * 0.005
        for (w = 1; w <= 3; w++)
            for (bank = 0; bank < banks[w]; bank++)
                for (port = 0; port < 2; port++)
                    printf "%s,clk,%s.g_bank[%d].u_bank.u_macro/clk%d,sram,%.3f\n", corner, windows[w], bank, port, base + 0.05
        printf "%s,clk,g_lane[0].u_lane.u_clock_gate.u_cell/CLK,gate,%.3f\n", corner, base - 0.3
        for (flop = 0; flop < 5; flop++)
            printf "%s,pclk,u_registers.control_q[%d]$_DFF_P_/CLK,register,%.3f\n", corner, flop, base / 2 + flop * 0.01
    }
}' > "$work/good.csv"

clocks() { python3 scripts/check_clocks.py "$@"; }

expect "clock sinks within limits" 0 "check_clocks: PASS" clocks "$work/good.csv"

# One register 0.5 ns late at tt
awk -F, -v OFS=, '!late && $1 == "tt" && $2 == "clk" && $4 == "register" { $5 += 0.5; late = 1 } { print }' \
    "$work/good.csv" > "$work/late.csv"
expect "register 0.5 ns late" 1 "FAIL tt clk: skew" clocks "$work/late.csv"

# The same miss listed as open, and listed for another corner only
echo "clock_skew_tt_clk  listed miss" > "$work/pending"
expect "listed skew miss" 0 "OPEN tt clk: skew" clocks "$work/late.csv" --pending "$work/pending"
echo "clock_skew_ss_clk  listed miss" > "$work/pending"
expect "skew miss listed elsewhere" 1 "FAIL tt clk: skew" clocks "$work/late.csv" --pending "$work/pending"

grep -v '^ff,' "$work/good.csv" > "$work/no_ff.csv"
expect "corner ff removed" 1 "FAIL ff clk: no register sinks" clocks "$work/no_ff.csv"

grep -v '^ss,clk,u_next_window.g_bank\[3\].u_bank.u_macro/clk1,' "$work/good.csv" > "$work/no_pin.csv"
expect "SRAM pin missing" 1 "FAIL ss: 27 SRAM clock pins" clocks "$work/no_pin.csv"

# One SRAM pin 0.4 ns after the last register at ff
sed 's#^\(ff,clk,u_prev_window.g_bank\[0\].u_bank.u_macro/clk0,sram,\).*#\11.395#' \
    "$work/good.csv" > "$work/sram_late.csv"
expect "SRAM pin outside the registers" 1 "outside registers" clocks "$work/sram_late.csv"

sed '5s/,[^,]*$/,n\/a/' "$work/good.csv" > "$work/text.csv"
expect "arrival not a number" 1 "FAIL cannot run: .* is not a number" clocks "$work/text.csv"

expect "missing clock CSV" 1 "FAIL cannot run" clocks "$work/none.csv"

# =============================================================================
# Static IR drop
# =============================================================================

cat > "$work/good_ir.txt" <<'REPORT'
design      mci
layout      build/flow/final.def
parasitics  build/flow/final_tt.spef
corner      tt_025C_1v80
activity    0.1
power       188.64 mW from Liberty, 49.00 mW added for 14 SRAMs

net   sources    supply     worst  drop_mV  worst_pin
VDD       144    1.8000   1.77716    22.84  rebuffer3604/VPWR at 1618.05 1933.92 um
VSS       146    0.0000   0.01793    17.93  _059041_/VGND at 1339.75 1942.08 um
REPORT

ir() { python3 scripts/check_ir.py "$1"; }

expect "IR drop within 3%" 0 "check_ir: PASS" ir "$work/good_ir.txt"

# 55 mV is 3.06% of 1.8 V
sed 's/^VDD .*/VDD       144    1.8000   1.74500    55.00  rebuffer3604\/VPWR at 1618.05 1933.92 um/' \
    "$work/good_ir.txt" > "$work/high_ir.txt"
expect "VDD drop above 3%" 1 "FAIL VDD: drop 55.00 mV" ir "$work/high_ir.txt"

grep -v '^VSS ' "$work/good_ir.txt" > "$work/no_vss.txt"
expect "VSS rail missing" 1 "FAIL VSS: missing" ir "$work/no_vss.txt"

sed 's/^VSS .*/VSS       146    0.0000   0.01793    nan  -/' "$work/good_ir.txt" > "$work/garbled_ir.txt"
expect "drop not a number" 1 "FAIL cannot run" ir "$work/garbled_ir.txt"

expect "missing IR report" 1 "FAIL cannot run" ir "$work/none.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
