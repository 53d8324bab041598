#!/usr/bin/env bash
# ============================================================================
# ci.sh    Landing checks, one make target a step
# ============================================================================

set -u

make=${MAKE:-make}
passed=0
failed=0
results=()
run_start=$(date +%s)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# A failed step is recorded and the next one still runs. Every line of a
# step starts with its name, so the closing count is the only line of its form.
for target in "$@"; do
    echo "== ci $target"
    start=$(date +%s)
    $make --no-print-directory "$target" 2>&1 | sed -u "s|^|$target: |"
    if [ "${PIPESTATUS[0]}" -eq 0 ]; then
        verdict=passed
        passed=$((passed + 1))
    else
        verdict=failed
        failed=$((failed + 1))
    fi
    seconds=$(( $(date +%s) - start ))
    results+=("$(printf '%-10s %-7s %6d s' "$target" "$verdict" "$seconds")")
    echo "== ci $target $verdict after $seconds s"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
printf '%s\n' "${results[@]}"
printf '%-10s %-7s %6d s\n' total "" $(( $(date +%s) - run_start ))
echo "$passed passed, $failed failed"

[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
