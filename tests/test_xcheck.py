# =============================================================================
# test_xcheck.py    Four-state reset check on the RTL and a broken copy
# =============================================================================

import os
import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "tools" / "sim" / "xcheck.sh"
FILELIST = ROOT / "rtl" / "l2s.f"

# Register whose reset the broken copy loses, and the file that holds it
BROKEN_FILE = "l2s.sv"
BROKEN_RESET = re.compile(r"^\s*south_count_q\s*<=\s*2'd0;\s*$", re.M)


def xcheck(filelist, work):
    environment = dict(os.environ, XCHECK_DIR=str(work))
    return subprocess.run([str(SCRIPT), str(filelist), "1"], capture_output=True, text=True, env=environment,
                          check=False)


def copy_rtl(folder):
    """Copies every source of the file list and writes a list of the copies."""
    lines = []
    for entry in FILELIST.read_text().splitlines():
        entry = entry.split("//")[0].strip()
        if not entry:
            continue
        if entry.startswith("+incdir+"):
            lines.append("+incdir+" + str((ROOT / entry[len("+incdir+"):]).resolve()))
            continue
        if entry[0] in "+-":
            lines.append(entry)
            continue
        source = ROOT / entry if (ROOT / entry).is_file() else FILELIST.parent / entry
        assert source.is_file(), f"{entry} not found"
        copy = folder / source.name
        shutil.copy(source, copy)
        lines.append(str(copy))
    filelist = folder / "l2s.f"
    filelist.write_text("\n".join(lines) + "\n")
    return filelist


def test_rtl_known_after_reset(tmp_path):
    result = xcheck(FILELIST, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "XCHECK PASS" in result.stdout


def test_missing_reset_fails(tmp_path):
    folder = tmp_path / "rtl"
    folder.mkdir()
    filelist = copy_rtl(folder)
    source = folder / BROKEN_FILE
    text, count = BROKEN_RESET.subn("", source.read_text())
    assert count == 1, "the reset line to remove is not in the RTL"
    source.write_text(text)

    result = xcheck(filelist, tmp_path / "work")
    assert result.returncode != 0
    assert re.search(r"XCHECK FAIL: \d+ unknown control outputs", result.stdout), result.stdout + result.stderr
    assert "req_ready=x" in result.stdout


def test_missing_file_list_fails(tmp_path):
    result = xcheck(tmp_path / "none.f", tmp_path)
    assert result.returncode != 0
    assert "XCHECK FAIL: no file list" in result.stdout


def test_gate_netlist_with_undriven_outputs_fails(tmp_path):
    # The scan case drives none of the slice's control outputs
    environment = dict(os.environ, GATE_DIR=str(tmp_path))
    result = subprocess.run([str(ROOT / "tools" / "sim" / "gate_smoke.sh"), str(ROOT / "tests" / "cases" / "scan_small.v")],
                            capture_output=True, text=True, env=environment, check=False)
    assert result.returncode != 0
    assert re.search(r"XCHECK FAIL: \d+ unknown control outputs", result.stdout), result.stdout + result.stderr
