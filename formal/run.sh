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
# On the design every step must be proven, and every reach task must fail
# on its reach assertion, which shows the step's limit to be exact. A choice
# that can starve a channel must fail the steps of each channel.
bounds="steps_slice steps_response steps_memory"
others="stall_slice rate"
if [ "$expect" = PASS ]; then
    tasks="$bounds $others"
    for task in $bounds; do
        tasks="$tasks ${task}_run_reach ${task}_presentations_reach"
    done
    for task in $others; do
        tasks="$tasks ${task}_reach"
    done
    prefix=$work/fab_out_progress
else
    tasks="steps_response steps_memory"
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
(cd "$root/formal" && FAB_OUT_RTL=$rtl timeout 3600 sby -f -j "${FORMAL_JOBS:-8}" --prefix "$prefix" fab_out_progress.sby $tasks) > "$log" 2>&1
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
    case "$expect:$task" in
        PASS:*_reach)
            if [ "$verdict" != FAIL ]; then
                note="miss, the bound is not reached"
            elif ! grep -q "failed assertion .*_reach" "$dir/logfile.txt"; then
                note="miss, failed on another assertion"
            fi
            ;;
        PASS:*)
            [ "$verdict" = PASS ] || note="miss"
            ;;
        *)
            if [ "$verdict" != FAIL ]; then
                note="miss"
            elif ! grep -Eq "failed assertion .*(kept|run_bound|presentations_bound)" "$dir/logfile.txt"; then
                note="miss, failed on another assertion"
            fi
            ;;
    esac
    [ -n "$note" ] && missed=$((missed + 1))

    printf '%-36s %-8s %6s s  %s\n' "$task" "$verdict" "$task_seconds" "$note" | tee -a "$summary"
    if [ "$verdict" = FAIL ]; then
        grep -h "failed assertion .* step\|counterexample trace \[basecase\]" "$dir/logfile.txt" | sed 's/^.*summary: */    /' | tee -a "$summary"
    fi
done
echo "sby exit status $status after $seconds s, log $log"

[ $missed -eq 0 ] || fail "$missed of $(echo $tasks | wc -w) tasks did not end $expect"
echo "FORMAL PASS: every task ended as expected ($expect run)"
exit 0
