# =============================================================================
# test_check_floorplan.py    The floorplan check fails on a bad layout
# =============================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
BAD_LAYOUT = os.path.join(ROOT, "tests", "cases", "floorplan_bad.def")


def run_check(def_file):
    return subprocess.run([sys.executable, CHECK, "--def", def_file,
                           "--settings", os.path.join(ROOT, "flow", "settings")],
                          capture_output=True, text=True, check=False)


def test_bad_layout_fails():
    result = run_check(BAD_LAYOUT)
    assert result.returncode == 1, result.stdout + result.stderr
    failed = {line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")}
    expected = {"keepout_cells", "keepout_shapes", "keepout_wires", "macro_orientation", "pin_sides",
                "scan_flops", "scan_chains"}
    assert expected <= failed, result.stdout


def test_missing_layout_is_an_error(tmp_path):
    result = run_check(str(tmp_path / "none.def"))
    assert result.returncode == 2
