#!/usr/bin/env bash
# ============================================================================
# run.sh    Channel choice proofs of l2s_fab_out
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FORMAL FAIL: $*"
    exit 1
}

expect=PASS
case "${1:-}" in
    --expect-fail)
        expect=FAIL
        shift
        ;;
    -*)
        fail "usage: run.sh [--expect-fail] [RTL_FILE]"
        ;;
esac
rtl=$(realpath -m -- "${1:-$root/rtl/l2s_fab_out.sv}")
work=$(realpath -m -- "${FORMAL_DIR:-$root/build/formal}")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in sby yosys yosys-smtbmc yices-smt2; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$rtl" ] || fail "no RTL file $rtl"

# ----------------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------------
# On the design every proof and every cover must pass. A choice that can
# starve a channel must fail each bound, and on the bound assertion itself.
bounds="progress_slice progress_response progress_memory slice_closed_response slice_closed_memory"
if [ "$expect" = PASS ]; then
    tasks="$bounds rate"
    for task in $bounds rate; do
        tasks="$tasks ${task}_reach"
    done
    prefix=$work/fab_out_progress
else
    tasks=$bounds
    prefix=$work/expect_fail/fab_out_progress
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
mkdir -p "$(dirname "$prefix")"
log=$prefix.log
summary=$prefix.summary

echo "formal: $expect expected of $rtl"
start=$(date +%s)
(cd "$root/formal" && FAB_OUT_RTL=$rtl timeout 3600 sby -f -j 4 --prefix "$prefix" fab_out_progress.sby $tasks) > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "sby ran past 3600 s, log $log"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# sby writes its verdict into each task's status file. A task without one
# did not run to an end.
missed=0
: > "$summary"
for task in $tasks; do
    dir=${prefix}_$task
    verdict=MISSING
    task_seconds=-
    if [ -f "$dir/status" ]; then
        read -r verdict _ < "$dir/status"
        task_seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$dir/logfile.txt")
    fi

    note=""
    if [ "$expect" = PASS ]; then
        [ "$verdict" = PASS ] || note="miss"
    elif [ "$verdict" != FAIL ]; then
        note="miss"
    elif ! grep -q "failed assertion .*wait_bound" "$dir/logfile.txt"; then
        note="miss, failed on another assertion"
    fi
    [ -n "$note" ] && missed=$((missed + 1))

    printf '%-32s %-8s %6s s  %s\n' "$task" "$verdict" "$task_seconds" "$note" | tee -a "$summary"
    if [ "$verdict" = FAIL ]; then
        grep -h "failed assertion .* step\|counterexample trace \[basecase\]" "$dir/logfile.txt" | sed 's/^.*summary: */    /' | tee -a "$summary"
    fi
done
echo "sby exit status $status after $seconds s, log $log"

[ $missed -eq 0 ] || fail "$missed of $(echo $tasks | wc -w) tasks did not end $expect"
echo "FORMAL PASS: every task ended $expect as expected"
exit 0
