#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_rate_envelope.sh    Block rate at the edges of its envelope
# -----------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/../.."
build=build/rate_envelope
jobs=${RATE_ENVELOPE_JOBS:-8}
table=${RATE_ENVELOPE_TABLE:-tests/rate/envelope.txt}
rm -rf "$build"
mkdir -p "$build/logs"

# Cases
if [ ! -f "$table" ]; then
  echo "FAIL $table is missing"
  exit 2
fi
if ! python3 tests/rate/make_rate_cases.py "$build/cases" --table "$table" --jobs "$jobs" > "$build/cases.log" 2>&1; then
  tail -5 "$build/cases.log"
  echo "FAIL the envelope cases could not be written"
  exit 2
fi
mapfile -t runs < <(sed -e 's/#.*//' -e '/^ *$/d' "$table" | awk '{print $1, $6, $7}')
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL $table lists no runs"
  exit 2
fi

# Testbench on the RTL, as the bench builds it
if ! tb/run_bench.sh "+test=registers" > "$build/bench.log" 2>&1; then
  tail -5 "$build/bench.log"
  echo "FAIL the testbench did not build or its registers run failed"
  exit 2
fi
binary=build/bench/obj/mci_tb
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Runs, five frames each
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 sh -c \
  "timeout 600 $binary +test=workload +cases=$build/cases/\$0 +memory_latency=\$1 +period_ns=$period > $build/logs/\$0.\$1.log 2>&1"

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name latency outcome <<< "$run"
  log=$build/logs/$name.$latency.log
  figure=$(sed -n 's/^FIGURE block_cycles //p' "$log" | tail -1)
  slip=$(grep -m1 -E 'BENCH FAIL .* cycles between two block starts' "$log")
  held=0
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ -n "$figure" ]; then
    held=1
  fi
  case "$outcome:$held" in
    holds:1)
      passed=$((passed + 1))
      printf 'pass  %-20s  latency %3s  holds, longest interval %s cycles\n' "$name" "$latency" "$figure" ;;
    slips:0)
      if [ -n "$slip" ]; then
        passed=$((passed + 1))
        printf 'pass  %-20s  latency %3s  slips: %s\n' "$name" "$latency" "${slip#BENCH FAIL }"
      else
        failed=$((failed + 1))
        printf 'FAIL  %-20s  latency %3s  %s\n' "$name" "$latency" \
          "$(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "no verdict in $log")"
      fi ;;
    holds:0)
      failed=$((failed + 1))
      printf 'FAIL  %-20s  latency %3s  %s\n' "$name" "$latency" \
        "$(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "no verdict in $log")" ;;
    slips:1)
      failed=$((failed + 1))
      printf 'FAIL  %-20s  latency %3s  holds (longest interval %s cycles), but %s says it slips\n' \
        "$name" "$latency" "$figure" "$table" ;;
    *)
      failed=$((failed + 1))
      printf 'FAIL  %-20s  outcome "%s" in %s is neither holds nor slips\n' "$name" "$outcome" "$table" ;;
  esac
done

echo "${#runs[@]} runs of $table: $passed as stated, $failed not"
[ "$failed" -eq 0 ]
