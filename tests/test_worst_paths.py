# =============================================================================
# test_worst_paths.py    Worst-path summary of a sign-off run
# =============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "worst_paths.py"

REPORT = """Startpoint: a_q (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: {kind}

                                        0.1000 v u_ram.u_macro/wd_in[0] (fakeram7_256x256)
                                        0.1000   data arrival time
                                        {slack}   slack (MET)
"""

TABLE = """sink\tclk_core\ta_q/CLK\t0.3
sink\tclk_core\tu_ram.u_macro/clk\t0.3
sink\tclk_notice\tn_q/CLK\t0.3
slack\tmax\tsetup\t0\t0.0500\tu_ram.u_macro/wd_in[0]\ta_q/QN
slack\tmax\tsetup\t0\t0.0300\tn_q/D\ta_q/QN
slack\tmin\thold\t0\t0.0100\tu_ram.u_macro/wd_in[0]\ta_q/QN
"""


def build(folder, table=TABLE, hold=True):
    corner = folder / "timing" / "func" / "SS"
    corner.mkdir(parents=True)
    (corner / "sta.tsv").write_text(table)
    (corner / "setup.rpt").write_text(REPORT.format(kind="max", slack="0.0300"))
    (corner / "hold.rpt").write_text(REPORT.format(kind="min", slack="0.0100") if hold else "garbage\n")


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--lines", "2"],
                          capture_output=True, text=True, check=False)


def test_classes(tmp_path):
    build(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    rows = [line.split() for line in result.stdout.splitlines()[1:5]]
    assert rows[0][:5] == ["func", "SS", "setup", "worst", "30.0"] and "crossing" in rows[0]
    assert rows[1][:5] == ["func", "SS", "setup", "sram", "50.0"] and "yes" in rows[1]
    assert rows[2][:5] == ["func", "SS", "hold", "worst", "10.0"] and "macro" in rows[2]


def test_fails_without_hold_rows(tmp_path):
    build(tmp_path, table=TABLE.replace("slack\tmin", "#"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no hold slack" in result.stderr


def test_fails_on_unreadable_report(tmp_path):
    build(tmp_path, hold=False)
    assert run(tmp_path).returncode == 1


def test_fails_without_run(tmp_path):
    assert run(tmp_path / "absent").returncode == 1
