#!/usr/bin/env bash
# ============================================================================
# equiv.sh    Netlist against the RTL in eqcheck
# ============================================================================

set -u

fail() {
    echo "EQUIV FAIL: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: equiv.sh NETLIST STAGES_DIR WORK_DIR"
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "$1")
stages=$(realpath -m "$2")
work=$(realpath -m "$3")
filelist=$(realpath -m "${EQUIV_FILELIST:-$root/rtl/l2s.f}")
record=$(realpath -m "${EQUIV_SYNTH_RECORD:-$stages/../synth_record.json}")
top=${EQUIV_TOP:-l2s}
job_template=$root/tools/equiv/$top.job.in
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-600}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
command -v gatesyn > /dev/null || fail "gatesyn is not installed"
command -v eqcheck > /dev/null || fail "eqcheck is not installed"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$stages" ] || fail "no synthesis stages in $stages"
[ -f "$filelist" ] || fail "no file list $filelist"
[ -f "$job_template" ] || fail "no job template $job_template"
[ -f "$record" ] || fail "no synthesis run record $record"
[ -n "${EQUIV_LIBS:-}" ] || fail "no libraries given"
library_options=()
liberty=()
for library in $EQUIV_LIBS; do
    [ -f "$library" ] || fail "no library $library"
    library_options+=(--lib "$library")
    liberty+=("'$library'")
done

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in" || fail "no work folder $work"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The reference must be read from the sources that synthesis read. An edit
# since then would show as a difference only after a long search.
changed=$(cd "$root" && python3 - "$record" "$filelist" <<'EOF'
import hashlib
import json
import os
import sys

record, filelist = sys.argv[1:]
inputs = [item for item in json.load(open(record))["inputs"]
          if item["role"] == "rtl" or os.path.realpath(item["path"]) == filelist]
if filelist not in [os.path.realpath(item["path"]) for item in inputs]:
    print(filelist)
for item in inputs:
    try:
        digest = hashlib.sha256(open(item["path"], "rb").read()).hexdigest()
    except OSError:
        digest = ""
    if digest != item["sha256"]:
        print(item["path"])
EOF
) || fail "run record $record not read"
[ -z "$changed" ] || fail "sources changed since synthesis: $(echo $changed)"

# Scan outputs stand tied low in the RTL and carry the chains in the
# netlist, so both sides lose them. scan_en is held low in the job.
cut_ports=${EQUIV_CUT_PORTS:-scan_out}
remove_options=()
for port in $cut_ports; do
    remove_options+=(--remove-port "$port")
done

(cd "$root" && gatesyn ref --top "$top" "${library_options[@]}" "${remove_options[@]}" \
    --findings "$work/findings.txt" --threads "$threads" -o "$work/in/ref.v" -f "$filelist") \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "no reference, log $work/ref.log"; }
if grep -q "^stop" "$work/findings.txt"; then
    fail "reference stopped: $(grep '^stop' "$work/findings.txt" | head -1)"
fi

# ----------------------------------------------------------------------------
# Netlist copy and hints
# ----------------------------------------------------------------------------
port_options=()
for port in $cut_ports; do
    port_options+=(--port "$port")
done
python3 "$root/tools/equiv/drop_ports.py" "$netlist" "$work/in/netlist.v" "${port_options[@]}" \
    || fail "no netlist copy"

cp -r "$stages" "$work/in/stages" || fail "stages not copied"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
liberty_list=$(IFS=,; echo "${liberty[*]}" | sed 's/,/, /g')
sed -e '/^#/d' -e "s|@LIBERTY@|$liberty_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET_S@|$budget|" \
    "$job_template" > "$work/job.yaml" || fail "no job file"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
cd "$work" || fail "no work folder"
start=$(date +%s)
timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

tail -15 run.log
case $status in
    0) echo "EQUIV PASS: $netlist equals the RTL ($seconds s)" ;;
    1) fail "not equivalent ($seconds s), report $work/report.json" ;;
    2) fail "no answer within the budget ($seconds s), log $work/eqcheck.log" ;;
    3) fail "netlist refused, log $work/run.log" ;;
    4) fail "job, library or reference refused, log $work/run.log" ;;
    124) fail "stopped after $seconds s, log $work/eqcheck.log" ;;
    *) fail "checker exit status $status, log $work/run.log" ;;
esac
exit 0
