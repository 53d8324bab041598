#!/usr/bin/env bash
# ============================================================================
# queues.sh    Queue depth testbench of the slice in poppy
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
filelist=$(realpath -m "${1:-$root/rtl/l2s.f}")
seed=${2:-1}
work=$(realpath -m "${QUEUES_DIR:-$root/build/queues}")
threads=${SIM_THREADS:-2}

fail() {
    echo "QUEUES FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
command -v poppy > /dev/null || fail "poppy is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
clock_gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$clock_gate_model" ] || fail "no cell model $clock_gate_model"
[ -f "$filelist" ] || fail "no file list $filelist"
for bench_file in l2s_tb_pkg.sv l2s_queue_tb.sv l2s_tb_env.svh l2s_queue_tests.svh; do
    [ -f "$root/tb/$bench_file" ] || fail "no testbench file tb/$bench_file"
done

mkdir -p "$work"
files=$work/files.f
log=$work/queues.log

# An entry of the RTL list stands as given or relative to the list's folder
list_dir=$(dirname "$filelist")
{
    echo "+incdir+$root/tb"
    echo "$root/tb/l2s_tb_pkg.sv"
    echo "$root/tb/l2s_queue_tb.sv"
    for model in "$root"/sim/*.v; do
        echo "$model"
    done
    echo "-v $clock_gate_model"
    sed -e 's://.*$::' -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' "$filelist" | while read -r entry; do
        case "$entry" in
            "") ;;
            +incdir+*) echo "+incdir+$(cd "$root" && realpath -m "${entry#+incdir+}")" ;;
            [-+]*) echo "$entry" ;;
            *)
                if [ -f "$root/$entry" ] || [ -f "$entry" ]; then
                    (cd "$root" && realpath "$entry")
                elif [ -f "$list_dir/$entry" ]; then
                    realpath "$list_dir/$entry"
                else
                    echo "QUEUES FAIL: file list entry $entry not found" >&2
                    exit 1
                fi
                ;;
        esac
    done
} > "$files" || exit 1

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# RTL files carry no timescale, so they take the bench's.
cd "$work" || fail "no work folder"
limit_s=600
start=$(date +%s)
timeout $limit_s poppy sim -f "$files" --top l2s_queue_tb --seed "$seed" +seed="$seed" \
    --timescale 1ns/1ps --threads 1 --build-threads "$threads" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "BENCH|^l2s_queue_tb:|\] case |[Ee]rror|ERROR" "$log" | head -60
echo "queues: simulator exit status $status after $seconds s, log $log"

if [ $status -eq 124 ]; then
    fail "simulator timed out after $limit_s s, log $log"
fi
if [ $status -ne 0 ]; then
    grep -q "^BENCH" "$log" || tail -20 "$log"
    fail "simulator exit status $status, log $log"
fi
if grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    fail "no pass verdict from the testbench, log $log"
fi
exit 0
