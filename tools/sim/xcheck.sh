#!/usr/bin/env bash
# ============================================================================
# xcheck.sh    Four-state reset check of the slice in poppy
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
filelist=$(realpath -m "${1:-$root/rtl/l2s.f}")
seed=${2:-1}
work=$(realpath -m "${XCHECK_DIR:-$root/build/xcheck}")
threads=${SIM_THREADS:-2}

fail() {
    echo "XCHECK FAIL: $*"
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

mkdir -p "$work"
files=$work/files.f
log=$work/xcheck.log

# An entry of the RTL list stands as given or relative to the list's folder
list_dir=$(dirname "$filelist")
{
    echo "$root/tb/l2s_xcheck_tb.sv"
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
                    echo "XCHECK FAIL: file list entry $entry not found" >&2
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
timeout 1800 poppy sim -f "$files" --top l2s_xcheck_tb --seed "$seed" \
    --timescale 1ns/1ps --threads 1 --build-threads "$threads" > "$log" 2>&1
status=$?

grep -E "XCHECK|unknown|rror" "$log" | head -40

if [ $status -ne 0 ]; then
    tail -20 "$log"
    fail "simulator exit status $status, log $log"
fi
if ! grep -q "^XCHECK PASS" "$log"; then
    fail "no pass verdict from the testbench, log $log"
fi
exit 0
