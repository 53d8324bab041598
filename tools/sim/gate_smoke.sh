#!/usr/bin/env bash
# ============================================================================
# gate_smoke.sh    Reset check bench on a gate-level netlist in poppy
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/l2s/synth/l2s.v}")
seed=${2:-1}
work=$(realpath -m "${GATE_DIR:-$root/build/gate_smoke}")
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
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"
[ -f "$netlist" ] || fail "no netlist $netlist"

mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/gate_smoke.log

# The kit ships models of the RVT cells only. Every Vt has the same function,
# so the copy names the RVT cell.
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work"/netlist.v

{
    echo "$root/tb/l2s_xcheck_tb.sv"
    echo "$work/netlist.v"
    for model in "$root"/sim/*.v; do
        echo "-v $model"
    done
    for model in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
                 "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models"/empty.v; do
        echo "-v $model"
    done
} > "$work"/files.f

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
cd "$work" || fail "no work folder"
timeout 3600 poppy sim -f files.f --top l2s_xcheck_tb --seed "$seed" -nospecify \
    --timescale 1ns/1ps --threads 1 --build-threads "$threads" > gate_smoke.log 2>&1
status=$?

grep -E "XCHECK|unknown|rror" gate_smoke.log | head -40

if [ $status -ne 0 ]; then
    tail -20 gate_smoke.log
    fail "simulator exit status $status, log $work/gate_smoke.log"
fi
grep -q "^XCHECK PASS" gate_smoke.log || fail "no pass verdict from the testbench, log $work/gate_smoke.log"
exit 0
