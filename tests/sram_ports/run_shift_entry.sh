#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_shift_entry.sh    Port rule across the entry into scan shift
# -----------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/../.."
build=${SHIFT_ENTRY_BUILD:-build/scan_shift_entry}
checker=tests/sram_ports/mci_sram_port_check.sv
bench=tests/sram_ports/mci_shift_entry_tb.sv
top=mci_shift_entry_tb
limit=${SHIFT_ENTRY_TIMEOUT:-120}
mkdir -p "$build/logs"

give_up() {
  echo "$1"
  echo "SHIFT ENTRY FAIL"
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
mapfile -t macro_models < <(python3 -c '
import tomllib
for macro in tomllib.load(open("signoff/mci.toml", "rb"))["macro"]:
    for model in macro["model"]:
        print(model)')
models=("${macro_models[@]}" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v")

[ ${#rtl[@]} -gt 0 ] || give_up "design.json lists no RTL files"
[ -n "$period" ] || give_up "design.json gives no clock period"
[[ " ${models[*]} " == *" $checker "* ]] || give_up "signoff/mci.toml does not list $checker among the SRAM models"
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
# Runs
# -----------------------------------------------------------------------------

# Run $1 with the plusargs that follow, leaving the log in $log and the exit
# status in $status. The run goes on past the first error, so that the
# verdict lists every port that the check reported.
run_bench() {
  local name=$1
  shift
  log=$build/logs/$name.log
  began=$SECONDS
  timeout "$limit" "$build/obj/$top" +period_ns="$period" +verilator+error+limit+1000 "$@" > "$log" 2>&1
  status=$?
  echo "ran $name in $((SECONDS - began)) s"
}

failed=0

# Entry in mid-frame, which must pass
run_bench entry
grep -E '^(core clock|shift entry) ' "$log"
if [ "$status" -eq 124 ]; then
  echo "FAIL  entry  no verdict within $limit s"
  failed=1
elif [ "$status" -eq 0 ] && [ "$(grep '^SHIFT ENTRY ' "$log" | tail -n 1)" = "SHIFT ENTRY PASS" ] \
    && ! grep -qE 'SRAM port rule:|%Error|%Fatal' "$log"; then
  echo "PASS  entry"
else
  grep -m 4 'SRAM port rule:' "$log"
  rule=$(grep -m 1 'SRAM port rule:' "$log")
  reason=$(grep -m 1 -E '^SHIFT ENTRY FAIL|%Error|%Fatal' "$log")
  if [ -n "$rule" ]; then
    echo "FAIL  entry  SRAM port rule:${rule#*SRAM port rule:}"
  else
    echo "FAIL  entry  ${reason:-no verdict, exit status $status}"
  fi
  failed=1
fi

# The clock held low in shift with a port open: rule 1 must name a port left
# open at the held edge
run_bench hold +pause_ns=100
held=$(sed -n 's/^clock held low for .* after the edge at \([0-9.]*\) ns.*/\1/p' "$log")
rule=$(grep -m 1 "SRAM port rule:.* rule 1, .* since ${held//./\\.} ns" "$log")
grep -E '^clock held low ' "$log"
if [ "$status" -eq 124 ]; then
  echo "missed  hold  no verdict within $limit s"
  failed=1
elif [ -z "$held" ]; then
  reason=$(grep -m 1 -E '^SHIFT ENTRY FAIL|%Error' "$log")
  echo "missed  hold  the clock was not held: ${reason:-exit status $status}"
  failed=1
elif [ -n "$rule" ] && [ "$status" -ne 0 ]; then
  echo "caught  hold  SRAM port rule:${rule#*SRAM port rule:}"
else
  first=$(grep -m 1 'SRAM port rule:' "$log")
  echo "missed  hold  no rule 1 error on a port open since $held ns${first:+, first error: SRAM port rule:${first#*SRAM port rule:}}"
  failed=1
fi

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if [ $failed -eq 0 ]; then
  echo "SHIFT ENTRY PASS"
else
  echo "SHIFT ENTRY FAIL"
fi
exit $failed
