#!/bin/bash
# -----------------------------------------------------------------------------
# run_signoff.sh    Own checks and the whole sign-off run
# -----------------------------------------------------------------------------

# run_signoff.sh [--run CONFIG DIR].. TARGET.. [-- ARGUMENTS..]: the make
# targets in order, then one sign-off run for each --run, one after the
# other, each taking the arguments

set -u
cd "$(dirname "$0")/.."

configs=()
outs=()
while [ "${1:-}" = "--run" ]; do
    configs+=("$2")
    outs+=("$3")
    shift 3
done
targets=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    targets+=("$1")
    shift
done
[ $# -gt 0 ] && shift

parts=()
results=()
passed=()
failed=()

record() {
    parts+=("$1")
    results+=("$2")
    if [ "$3" = passed ]; then passed+=("$1"); else failed+=("$1"); fi
}

# =============================================================================
# Own checks
# =============================================================================

for target in "${targets[@]}"; do
    echo "=== $target"
    if make --no-print-directory "$target"; then
        record "$target" passed passed
    else
        record "$target" FAILED failed
    fi
done

# =============================================================================
# Sign-off run
# =============================================================================

# Only SIGNOFF PASS signs the design off, so OPEN and PARTIAL fail here
for index in "${!configs[@]}"; do
    config=${configs[$index]}
    out=${outs[$index]}
    name=$(basename "$config" .toml)
    echo "=== sign-off run $name"
    mkdir -p "$(dirname "$out")"
    rm -f "$out/report.json"
    "${SIGNOFF:-signoff}" run "$config" --out "$out" "$@" 2>&1 | tee "$out.log"
    status=${PIPESTATUS[0]}
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
                  "$out/report.json" 2>/dev/null)
    verdict=${verdict:-none}
    if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
        record "sign-off $name" "passed, SIGNOFF $verdict" passed
    else
        record "sign-off $name" "FAILED, verdict $verdict, exit $status" failed
    fi
done

# =============================================================================
# Summary
# =============================================================================

joined() {
    local text
    printf -v text '%s, ' "$@"
    text=${text%, }
    echo "${text:-none}"
}

echo
printf '%-20s %s\n' Part Result
for index in "${!parts[@]}"; do
    printf '%-20s %s\n' "${parts[$index]}" "${results[$index]}"
done
echo
echo "Passed: $(joined "${passed[@]}")"
echo "Failed: $(joined "${failed[@]}")"
echo "run_signoff: ${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
