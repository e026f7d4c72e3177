#!/bin/bash
# -----------------------------------------------------------------------------
# run_signoff.sh    Own checks and the whole sign-off run
# -----------------------------------------------------------------------------

# run_signoff.sh [--out DIR] TARGET.. [-- ARGUMENTS..]: the make targets in
# order, then with --out the sign-off run, which takes the arguments

set -u
cd "$(dirname "$0")/.."

out=""
if [ "${1:-}" = "--out" ]; then
    out=$2
    shift 2
fi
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
if [ -n "$out" ]; then
    echo "=== sign-off run"
    mkdir -p "$(dirname "$out")"
    rm -f "$out/report.json"
    "${SIGNOFF:-signoff}" run signoff/mci.toml --out "$out" "$@" 2>&1 | tee "$out.log"
    status=${PIPESTATUS[0]}
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
                  "$out/report.json" 2>/dev/null)
    verdict=${verdict:-none}
    if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
        record "sign-off run" "passed, SIGNOFF $verdict" passed
    else
        record "sign-off run" "FAILED, verdict $verdict, exit $status" failed
    fi
fi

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
printf '%-16s %s\n' Part Result
for index in "${!parts[@]}"; do
    printf '%-16s %s\n' "${parts[$index]}" "${results[$index]}"
done
echo
echo "Passed: $(joined "${passed[@]}")"
echo "Failed: $(joined "${failed[@]}")"
echo "run_signoff: ${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
