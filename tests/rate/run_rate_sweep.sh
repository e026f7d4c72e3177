#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_rate_sweep.sh    Block rate at every picture width, latency 75
# -----------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/../.."
build=build/rate_sweep
jobs=${RATE_SWEEP_JOBS:-8}
latency=75
misses=tests/rate/misses.txt
rm -rf "$build"
mkdir -p "$build/logs"

# Cases
if ! python3 tests/rate/make_rate_cases.py "$build/cases" > "$build/cases.log" 2>&1; then
  cat "$build/cases.log"
  echo "FAIL the rate cases could not be written"
  exit 2
fi
mapfile -t cases < <(ls "$build/cases")
if [ ${#cases[@]} -eq 0 ]; then
  echo "FAIL no rate cases were written"
  exit 2
fi
if [ ! -f "$misses" ]; then
  echo "FAIL $misses is missing"
  exit 2
fi
mapfile -t listed < <(sed -e 's/#.*//' -e '/^ *$/d' "$misses" | awk '{print $1}')

# Testbench on the RTL, as the bench builds it
if ! tb/run_bench.sh "+test=registers" > "$build/bench.log" 2>&1; then
  tail -5 "$build/bench.log"
  echo "FAIL the testbench did not build or its registers run failed"
  exit 2
fi
binary=build/bench/obj/mci_tb
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Runs, five frames each at the largest stated memory latency
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} sh -c \
  "timeout 300 $binary +test=workload +cases=$build/cases/{} +memory_latency=$latency +period_ns=$period > $build/logs/{}.log 2>&1"

passed=0
missed=0
failed=0
for name in "${cases[@]}"; do
  log=$build/logs/$name.log
  figure=$(sed -n 's/^FIGURE block_cycles //p' "$log" | tail -1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  is_listed=0
  for entry in "${listed[@]}"; do
    [ "$entry" = "$name" ] && is_listed=1
  done
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" && [ -n "$figure" ]; then
    if [ $is_listed -eq 1 ]; then
      failed=$((failed + 1))
      printf 'FAIL  %-18s  passes, longest interval %s cycles, but %s lists it\n' "$name" "$figure" "$misses"
    else
      passed=$((passed + 1))
      printf 'pass  %-18s  longest interval %s cycles\n' "$name" "$figure"
    fi
  else
    reason=$(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "no verdict in $log")
    if [ $is_listed -eq 1 ] && grep -q 'cycles between two block starts' <<< "$reason"; then
      missed=$((missed + 1))
      printf 'miss  %-18s  listed: %s\n' "$name" "$reason"
    else
      failed=$((failed + 1))
      printf 'FAIL  %-18s  %s\n' "$name" "$reason"
    fi
  fi
done
for entry in "${listed[@]}"; do
  if [ ! -f "$build/logs/$entry.log" ]; then
    failed=$((failed + 1))
    echo "FAIL  $entry is listed in $misses but is no case"
  fi
done

echo "${#cases[@]} cases at memory latency $latency: $passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]
