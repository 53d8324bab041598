# =============================================================================
# test_scan_shift.py    Scan shift simulation on a hand-made netlist
# =============================================================================

import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "tools" / "sim" / "scan_shift.sh"
NETLIST = CASES / "scan_small.v"
REPORT = CASES / "scan_small_chains.txt"


def shift(netlist, work):
    environment = dict(os.environ, SCAN_DIR=str(work))
    return subprocess.run([str(SCRIPT), str(netlist), str(REPORT), "3"], capture_output=True, text=True,
                          env=environment, check=False)


def swap_scan_inputs(text, first, second):
    """Netlist text with the SI nets of two flops exchanged."""
    nets = {}
    for name in (first, second):
        match = re.search(rf"^ *SDFH\w+ {re.escape(name)} \(.*\.SI\((\w+(?:\[\d+\])?)\)", text, re.M)
        assert match, f"no flop {name} in the case"
        nets[name] = match.group(1)
    for name, net in ((first, nets[second]), (second, nets[first])):
        text = re.sub(rf"^( *SDFH\w+ {re.escape(name)} \(.*\.SI\()\w+(?:\[\d+\])?\)", rf"\g<1>{net})", text,
                      count=1, flags=re.M)
    return text


def test_chains_shift(tmp_path):
    result = shift(NETLIST, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SCAN PASS: 17 chains, 38 flops" in result.stdout


def test_swapped_links_fail(tmp_path):
    netlist = tmp_path / "swapped.v"
    netlist.write_text(swap_scan_inputs(NETLIST.read_text(), "chain1_second", "chain1_fourth"))
    result = shift(netlist, tmp_path / "work")
    assert result.returncode != 0
    assert "SCAN FAIL: 1 of 17 chains" in result.stdout, result.stdout + result.stderr
    assert "chain 1: first mismatch" in result.stdout
    assert "chain fault: chain 1: 2 flops in the netlist, 4 in the report" in result.stdout


def test_chain_across_ports_fails(tmp_path):
    netlist = tmp_path / "crossed.v"
    netlist.write_text(swap_scan_inputs(NETLIST.read_text(), "chain3_second", "chain4_second"))
    result = shift(netlist, tmp_path / "work")
    assert result.returncode != 0
    assert "SCAN FAIL: 2 of 17 chains" in result.stdout, result.stdout + result.stderr
    assert "chain fault: chain 3: reaches scan_in[4]" in result.stdout


def test_missing_report_fails(tmp_path):
    environment = dict(os.environ, SCAN_DIR=str(tmp_path))
    result = subprocess.run([str(SCRIPT), str(NETLIST), str(tmp_path / "none.txt")], capture_output=True,
                            text=True, env=environment, check=False)
    assert result.returncode != 0
    assert "SCAN FAIL: no chain report" in result.stdout
