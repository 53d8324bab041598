#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Scan shift through every chain of a netlist in poppy
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/l2s/3_3_place.def}")
report=$(realpath -m "${2:-$root/build/l2s/reports/scan_chains.txt}")
seed=${3:-1}
work=$(realpath -m "${SCAN_DIR:-$root/build/scan_shift}")
threads=${SIM_THREADS:-2}

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
command -v poppy > /dev/null || fail "poppy is not installed"
command -v laypnr > /dev/null || fail "laypnr is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
models=$platform/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"

mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/from_layout.v "$work"/chains.txt "$work"/scan_shift.log

# ----------------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------------
source_netlist=$netlist
case "$netlist" in
    *.def) read_layout="read_def $netlist" ;;
    *.odb) read_layout="read_db $netlist" ;;
    *) read_layout="" ;;
esac
if [ -n "$read_layout" ]; then
    source_netlist=$work/from_layout.v
    # A database holds its own technology and cells, a DEF needs the LEFs
    if [[ "$netlist" == *.def ]]; then
        cat > "$work"/layout_to_verilog.tcl <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x34 fakeregfile_64x64} {
    read_lef $platform/lef/\$macro.lef
}
EOF
    else
        : > "$work"/layout_to_verilog.tcl
    fi
    echo "$read_layout" >> "$work"/layout_to_verilog.tcl
    echo "write_verilog $source_netlist" >> "$work"/layout_to_verilog.tcl
    laypnr -no_init -no_splash -threads 1 -exit "$work"/layout_to_verilog.tcl > "$work"/layout_to_verilog.log 2>&1 \
        || fail "layout not read, log $work/layout_to_verilog.log"
fi

# The kit ships models of the RVT cells only. Every Vt has the same function,
# so the copy names the RVT cell.
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$source_netlist" > "$work"/netlist.v

python3 "$root"/scripts/scan_chains.py "$work"/netlist.v "$report" --table "$work"/chains.txt \
    | tee "$work"/chains.log
structure=${PIPESTATUS[0]}
[ -s "$work"/chains.txt ] || fail "no chain table"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
{
    echo "$root/tb/l2s_scan_tb.sv"
    echo "$work/netlist.v"
    for model in "$root"/sim/*.v; do
        echo "-v $model"
    done
    for model in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
                 "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models"/empty.v; do
        echo "-v $model"
    done
} > "$work"/files.f

# Timing checks and paths are off: the shift is checked at zero delay.
cd "$work" || fail "no work folder"
timeout 3600 poppy sim -f files.f --top l2s_scan_tb --seed "$seed" -nospecify \
    --timescale 1ns/1ps --threads 1 --build-threads "$threads" \
    +chains="$work"/chains.txt +seed="$seed" > scan_shift.log 2>&1
status=$?

grep -E "^ *[0-9]+ +(core|notice)|^chain|SCAN|rror" scan_shift.log | head -60

if [ $status -ne 0 ]; then
    tail -20 scan_shift.log
    fail "simulator exit status $status, log $work/scan_shift.log"
fi
grep -q "^SCAN PASS" scan_shift.log || fail "no pass verdict from the testbench, log $work/scan_shift.log"
[ "$structure" -eq 0 ] || fail "chains differ from the report"
exit 0
