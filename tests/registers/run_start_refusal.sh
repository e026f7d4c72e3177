#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_start_refusal.sh    Configuration writes refused just after START
# -----------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/../.."
build=${START_REFUSAL_BUILD:-build/start_refusal}
bench=tests/registers/mci_start_refusal_tb.sv
top=mci_start_refusal_tb
limit=${START_REFUSAL_TIMEOUT:-300}
log=$build/run.log
mkdir -p "$build"

give_up() {
  echo "$1"
  echo "START REFUSAL FAIL"
  exit 1
}

# -----------------------------------------------------------------------------
# Tools and sources
# -----------------------------------------------------------------------------

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || give_up "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT must name the folder of the process kits"

mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v")

[ ${#rtl[@]} -gt 0 ] || give_up "design.json lists no RTL files"
[ -n "$period" ] || give_up "design.json gives no clock period"
for file in "${models[@]}" "${rtl[@]}" "$bench"; do
  [ -f "$file" ] || give_up "$file does not exist"
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

echo "building $top on rtl/ in $build/obj"
began=$SECONDS
rm -f "$build/obj/$top"
if ! verilator --binary --timing -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "$top" --Mdir "$build/obj" -o "$top" \
    "${models[@]}" "${rtl[@]}" "$bench" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  give_up "build failed, see $build/build.log"
fi
[ -x "$build/obj/$top" ] || give_up "no executable in $build/obj"
echo "built in $((SECONDS - began)) s"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# Plusargs given to this script go to the testbench, for example
# +taken_from=4 to move a bound of the judge.
began=$SECONDS
timeout "$limit" "$build/obj/$top" +period_ns="$period" "$@" > "$log" 2>&1
status=$?
echo "ran in $((SECONDS - began)) s, log in $log"
[ "$status" -ne 124 ] || give_up "no verdict within $limit s"

grep -E '^(clk |distance |N=[0-9]+ +[0-9RTM]+( |$))' "$log"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# Every distance from 2 to 8 needs a row whose counts add up
rows=0
for distance in 2 3 4 5 6 7 8; do
  if grep -qE "^N=$distance +[0-9]+ +[0-9]+ +[0-9]+$" "$log"; then
    read -r refused taken trials < <(grep -E "^N=$distance +[0-9]+ +[0-9]+ +[0-9]+$" "$log" | head -n 1 | cut -d' ' -f2- | xargs)
    [ "$trials" -gt 0 ] && [ $((refused + taken)) -eq "$trials" ] && rows=$((rows + 1))
  fi
done

verdict=$(grep -E '^START REFUSAL (PASS|FAIL)$' "$log" | tail -n 1)
grep -E '^N=[0-9]+ (taken|refused|has) |faults, first:|%Error|%Fatal' "$log" | head -10
if [ "$status" -eq 0 ] && [ "$verdict" = "START REFUSAL PASS" ] && [ "$rows" -eq 7 ] \
    && ! grep -qE '%Error|%Fatal' "$log"; then
  echo "START REFUSAL PASS"
  exit 0
fi
[ "$rows" -eq 7 ] || echo "the table is missing or incomplete"
echo "START REFUSAL FAIL"
exit 1
