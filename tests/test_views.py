# =============================================================================
# test_views.py    Keep-out abstract, scan description and model check
# =============================================================================

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
TECH_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
KEEPOUT = (277.92, 173.7, 347.4, 231.6)


def run(arguments, **options):
    return subprocess.run(arguments, capture_output=True, text=True, check=False, cwd=ROOT, **options)


def keepout_open(shapes, out):
    return run([sys.executable, str(SCRIPTS / "abstract_keepout.py"), "--closed", str(CASES / "abstract_closed.lef"),
                "--shapes", str(shapes), "--settings", "flow/settings", "--banner", "# l2s.lef    test banner",
                "--out", str(out)])


def read_back(lef):
    environment = dict(os.environ, TOP="l2s", TECH_LEF=str(TECH_LEF), ABSTRACT_LEF=str(lef))
    return run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_abstract.tcl"], env=environment)


def rects(text, layer):
    found = []
    current = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            current = words[1]
        elif words and words[0] == "RECT" and current == layer:
            found.append(tuple(float(value) for value in words[1:5]))
    return found


def overlaps(rect):
    return rect[0] < KEEPOUT[2] and KEEPOUT[0] < rect[2] and rect[1] < KEEPOUT[3] and KEEPOUT[1] < rect[3]


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

def test_keepout_opened(tmp_path):
    out = tmp_path / "l2s.lef"
    result = keepout_open(CASES / "abstract_shapes.lef", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.splitlines()[0] == "# l2s.lef    test banner"
    for layer in ("RVTN", "M1", "M2", "M3", "M4", "M5"):
        assert rects(text, layer) and not any(overlaps(rect) for rect in rects(text, layer)), layer
    assert (0.0, 0.0, 347.4, 231.6) in rects(text, "M6")
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects(text, "M1"))
    assert abs(area - (347.4 * 231.6 - 69.48 * 57.9)) < 1e-6

    readback = read_back(out)
    assert readback.returncode == 0, readback.stdout + readback.stderr
    assert "keep-out open on M1, M2, M3, M4, M5" in readback.stdout


def test_block_shape_in_keepout_fails(tmp_path):
    result = keepout_open(CASES / "abstract_shapes_keepout.lef", tmp_path / "l2s.lef")
    assert result.returncode == 1
    assert "the block has shapes in the keep-out on M5" in result.stderr
    assert not (tmp_path / "l2s.lef").exists()


def test_closed_abstract_fails_read_back():
    result = read_back(CASES / "abstract_closed.lef")
    assert result.returncode != 0
    assert "the abstract covers the keep-out on M1, M2, M3, M4, M5" in result.stdout + result.stderr


# -----------------------------------------------------------------------------
# Scan description
# -----------------------------------------------------------------------------

def test_scan_description(tmp_path):
    out = tmp_path / "scan.txt"
    result = run([sys.executable, str(SCRIPTS / "scan_description.py"), str(CASES / "scan_small.v"),
                  str(CASES / "scan_small_chains.txt"), "--out", str(out)])
    assert result.returncode == 0, result.stderr
    assert "scan_en active high; 38 flops on 17 chains" in result.stdout
    text = out.read_text()
    assert "chain 1\n  scan_in   scan_in[1]\n  scan_out  scan_out[1]\n  clock     clk_core rising\n  length    4\n" in text
    assert "    3 chain1_fourth " in text


def test_scan_description_wrong_report_fails(tmp_path):
    report = tmp_path / "chains.txt"
    report.write_text((CASES / "scan_small_chains.txt").read_text().replace("chain 1 clk_core 4", "chain 1 clk_core 5"))
    result = run([sys.executable, str(SCRIPTS / "scan_description.py"), str(CASES / "scan_small.v"), str(report),
                  "--out", str(tmp_path / "scan.txt")])
    assert result.returncode == 1
    assert "chain 1: 4 flops in the netlist, 5 in the report" in result.stderr


# -----------------------------------------------------------------------------
# Model check
# -----------------------------------------------------------------------------

PORTS = {
    "xbar_req_valid": ("input", 120.0, 40.0),
    "xbar_rsp_valid": ("output", 200.0, 300.0),
    "fab_in_valid": ("input", 90.0, 60.0),
    "fab_out_valid": ("output", 150.0, 140.0),
    "notice_valid": ("input", 160.0, 80.0),
    "notice_ready": ("output", 230.0, 230.0),
    "scan_in[0]": ("input", 350.0, 80.0),
    "scan_out[0]": ("output", 300.0, 220.0),
    "scan_en": ("input", 120.0, None),
    "rst_core_n": ("input", 260.0, None),
}


def write_slacks(folder, prefix, changes=None, modes=("func", "shift")):
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            lines = [f"# {prefix} {mode} {corner}"]
            for port, (direction, setup, hold) in PORTS.items():
                if mode in modes:
                    setup, hold = (changes or {}).get(port, (setup, hold))
                lines.append(f"{port} {direction} {'-' if setup is None else setup} {'-' if hold is None else hold}")
            (folder / f"{prefix}_{mode}_{corner}.txt").write_text("\n".join(lines) + "\n")


def check_models(folder):
    return run([sys.executable, str(SCRIPTS / "check_models.py"), str(folder)])


def test_models_agree(tmp_path):
    write_slacks(tmp_path, "flat")
    write_slacks(tmp_path, "resolved", {"fab_in_valid": (91.0, 60.0)})
    write_slacks(tmp_path, "model", {"xbar_req_valid": (122.0, 38.0), "notice_ready": (231.5, 224.0),
                                     "scan_en": (400.0, None)})
    result = check_models(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "MODEL CHECK PASS" in result.stdout


def test_missing_arc_fails(tmp_path):
    write_slacks(tmp_path, "flat")
    write_slacks(tmp_path, "resolved")
    write_slacks(tmp_path, "model", {"fab_in_valid": (90.0, None)})
    result = check_models(tmp_path)
    assert result.returncode == 1
    assert "fab_in_valid: hold slack 60.0 ps flat, no arc in the model" in result.stdout


def test_optimistic_model_fails(tmp_path):
    write_slacks(tmp_path, "flat")
    write_slacks(tmp_path, "resolved")
    write_slacks(tmp_path, "model", {"scan_out[0]": (300.0, 245.0), "notice_ready": (230.0, 244.5)})
    result = check_models(tmp_path)
    assert result.returncode == 1
    assert "scan_out: worst hold slack 245.0 ps in the model, 220.0 ps flat" in result.stdout
    assert "notice_out: worst hold slack 244.5 ps in the model, 230.0 ps flat" in result.stdout


def test_group_better_by_more_than_2ps_fails(tmp_path):
    write_slacks(tmp_path, "flat")
    write_slacks(tmp_path, "resolved")
    write_slacks(tmp_path, "model", {"xbar_req_valid": (120.0, 42.5)})
    result = check_models(tmp_path)
    assert result.returncode == 1
    assert "func ss xbar_in: worst hold slack 42.5 ps in the model, 40.0 ps flat" in result.stdout


def test_scan_group_judged_in_shift(tmp_path):
    write_slacks(tmp_path, "flat")
    write_slacks(tmp_path, "resolved")
    write_slacks(tmp_path, "model", {"scan_in[0]": (353.0, 80.0), "xbar_req_valid": (123.0, 40.0)},
                 modes=("shift",))
    result = check_models(tmp_path)
    assert result.returncode == 1
    faults = [line for line in result.stdout.splitlines() if line.startswith("model fault")]
    assert faults == ["model fault: shift ss scan_in: worst setup slack 353.0 ps in the model, 350.0 ps flat",
                      "model fault: shift ff scan_in: worst setup slack 353.0 ps in the model, 350.0 ps flat"]


def test_model_arc_without_flat_slack_fails(tmp_path):
    write_slacks(tmp_path, "flat", {"scan_in[0]": (None, 80.0)}, modes=("shift",))
    write_slacks(tmp_path, "resolved", {"scan_in[0]": (None, 80.0)}, modes=("shift",))
    write_slacks(tmp_path, "model")
    result = check_models(tmp_path)
    assert result.returncode == 1
    faults = [line for line in result.stdout.splitlines() if line.startswith("model fault")]
    assert faults == ["model fault: shift ss scan_in[0]: setup slack 350.0 ps in the model, none flat",
                      "model fault: shift ff scan_in[0]: setup slack 350.0 ps in the model, none flat"]


def test_functional_port_without_flat_slack_in_shift_passes(tmp_path):
    write_slacks(tmp_path, "flat", {"xbar_req_valid": (None, None)}, modes=("shift",))
    write_slacks(tmp_path, "resolved", {"xbar_req_valid": (None, None)}, modes=("shift",))
    write_slacks(tmp_path, "model")
    result = check_models(tmp_path)
    assert result.returncode == 0, result.stdout


def test_port_unconstrained_by_resolved_constraints_fails(tmp_path):
    write_slacks(tmp_path, "flat")
    write_slacks(tmp_path, "model")
    write_slacks(tmp_path, "resolved", {"notice_valid": (None, 80.0)})
    result = check_models(tmp_path)
    assert result.returncode == 1
    assert "notice_valid: setup slack constrained in only one of the flat runs" in result.stdout


def test_missing_file_fails(tmp_path):
    write_slacks(tmp_path, "flat")
    result = check_models(tmp_path)
    assert result.returncode == 1
    assert "missing" in result.stdout
