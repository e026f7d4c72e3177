#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_class3_bench.sh    Class 3 runs of the testbench on the RTL
# -----------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/../.."
: "${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}"
build=build/class3_bench
rm -rf "$build"
mkdir -p "$build/tb" "$build/logs"

# Patched copy of the testbench
cp tb/mci_tb_memory.sv tb/mci_tb_estimator.sv tb/mci_tb_display.sv tb/mci_tb.sv "$build/tb/"
if ! patch -p1 --no-backup-if-mismatch -F0 -d "$build" < tests/class3/mci_tb.patch > "$build/patch.log" 2>&1; then
  cat "$build/patch.log"
  echo "FAIL tests/class3/mci_tb.patch does not apply to tb/mci_tb.sv"
  exit 2
fi

# Build
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mapfile -t macro_models < <(python3 -c '
import tomllib
for macro in tomllib.load(open("signoff/mci.toml", "rb"))["macro"]:
    for model in macro["model"]:
        print(model)')
bench=("$build/tb/mci_tb_memory.sv" "$build/tb/mci_tb_estimator.sv" "$build/tb/mci_tb_display.sv" "$build/tb/mci_tb.sv")

echo "building the patched testbench in $build/obj"
if ! verilator --binary --timing -j 4 --build-jobs 4 \
       -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       -DFUNCTIONAL -DUNIT_DELAY= \
       --top-module mci_tb --Mdir "$build/obj" -o mci_tb \
       "${macro_models[@]}" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
       "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || [ ! -x "$build/obj/mci_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 2
fi

# Runs that the patch extends, with the SRAM port check bound
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
runs=("+test=vectors" "+test=core_reset" "+test=apb_reset" "+test=registers" "+test=registers +pclk_ns=5")
failed=0
for plusargs in "${runs[@]}"; do
  log=$build/logs/$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[=\/]/_/g').log
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/mci_tb" $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|SRAM port rule' "$log"; then
    echo "PASS  $plusargs"
  else
    failed=$((failed + 1))
    echo "FAIL  $plusargs  exit $status  $(grep -m1 -E 'BENCH FAIL|%Error|SRAM port rule' "$log" || echo "no verdict in $log")"
  fi
done

echo "${#runs[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
