# =============================================================================
# test_compare_spef.py    SPEF net comparison and hold path parsing
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "compare_spef.py"
SPEF = CASES / "spef_small.spef"

sys.path.insert(0, str(ROOT / "scripts"))
import compare_spef  # noqa: E402
import hold_gap_table  # noqa: E402


def run(*words):
    return subprocess.run([sys.executable, *map(str, words)], capture_output=True, text=True, check=False)


# -----------------------------------------------------------------------------
# SPEF reading
# -----------------------------------------------------------------------------

def test_net_values():
    nets = compare_spef.read_spef(SPEF)
    net = nets["n[0]"]
    assert net.total == pytest.approx(3.0)
    assert net.ground == pytest.approx(2.0)
    assert net.coupling == pytest.approx(1.0)
    assert net.resistance == pytest.approx(57.2)
    assert net.load_resistances() == {"b_q:D": pytest.approx(57.2)}


def test_same_file_compares(tmp_path):
    names = tmp_path / "nets.txt"
    names.write_text("n[0]\nm\n")
    result = run(SCRIPT, SPEF, SPEF, "--nets", names)
    assert result.returncode == 0, result.stderr
    assert "n[0]" in result.stdout


def test_unparsed_line_fails(tmp_path):
    bad = tmp_path / "bad.spef"
    bad.write_text(SPEF.read_text().replace("2 *3:1 *2:D 17.2", "2 *3:1 *2:D 17.2 extra"))
    result = run(SCRIPT, bad, SPEF, "--summary")
    assert result.returncode == 1
    assert "bad resistor" in result.stderr


def test_cut_file_fails(tmp_path):
    cut = tmp_path / "cut.spef"
    cut.write_text(SPEF.read_text().rsplit("*END", 1)[0])
    result = run(SCRIPT, cut, SPEF, "--summary")
    assert result.returncode == 1
    assert "ends inside net" in result.stderr


def test_missing_net_fails(tmp_path):
    names = tmp_path / "nets.txt"
    names.write_text("n[0]\nnot_there\n")
    result = run(SCRIPT, SPEF, SPEF, "--nets", names)
    assert result.returncode == 1
    assert "not_there" in result.stderr


# -----------------------------------------------------------------------------
# Path reports
# -----------------------------------------------------------------------------

def test_unparsed_report_line_fails(tmp_path):
    report = tmp_path / "paths.rpt"
    report.write_text("TRACE b_q/D ff a_q/QN\nStartpoint: a_q\n  something the report never prints\n")
    with pytest.raises(hold_gap_table.ReportError, match="unparsed line"):
        hold_gap_table.read_paths(report)


# -----------------------------------------------------------------------------
# Gap windows
# -----------------------------------------------------------------------------

def test_gap_windows(tmp_path):
    (tmp_path / "holds_flow.txt").write_text("a/D 10.0\nb/D 30.0\n")
    (tmp_path / "holds_signoff.txt").write_text("a/D 7.5\nb/D 20.0\n")
    result = run(ROOT / "scripts" / "hold_gap_windows.py", tmp_path, "--windows", "15", "--guards", "3.0")
    assert result.returncode == 0, result.stderr
    assert "2.50  a/D" in result.stdout
    assert "covered" in result.stdout


def test_gap_windows_bad_line_fails(tmp_path):
    (tmp_path / "holds_flow.txt").write_text("a/D 10.0\nb/D\n")
    (tmp_path / "holds_signoff.txt").write_text("a/D 7.5\nb/D 20.0\n")
    result = run(ROOT / "scripts" / "hold_gap_windows.py", tmp_path)
    assert result.returncode == 1
    assert "expected a pin and a slack" in result.stderr
