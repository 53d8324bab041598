# =============================================================================
# test_pin_table.py    Pin table from a small abstract
# =============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SMALL = CASES / "pin_table_small.lef"

sys.path.insert(0, str(ROOT / "scripts"))
import pin_table  # noqa: E402


def generate(abstract, out):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "pin_table.py"), str(abstract),
                           "--release", "1.2", "--commit", "b9c8ce7", "--out", str(out)],
                          capture_output=True, text=True, check=False, cwd=ROOT)


def lef_pins(text):
    """Signal pins of a LEF as name: (layer, rectangle text)."""
    pins = {}
    name = layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["LAYER"] and name:
            layer = words[1]
        elif words[:1] == ["RECT"] and name and name not in ("VDD", "VSS"):
            pins[name] = (layer, words[1:5])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    return pins


# -----------------------------------------------------------------------------
# Round trip
# -----------------------------------------------------------------------------

def test_round_trip(tmp_path):
    out = tmp_path / "pin_table.tsv"
    result = generate(SMALL, out)
    assert result.returncode == 0, result.stderr
    assert "4 signal pins" in result.stdout and "1 supply pins" in result.stdout

    text = out.read_text()
    assert "release 1.2 abstract" in text and "b9c8ce7" in text
    rows = pin_table.read_table(out)
    table = {row["pin"]: (row["layer"], [row["x_low"], row["y_low"], row["x_high"], row["y_high"]])
             for row in rows}
    assert table == lef_pins(SMALL.read_text())

    edges = {row["pin"]: row["edge"] for row in rows}
    assert edges == {"clk_core": "east", "fab_in_addr[13]": "north",
                     "notice_epoch": "west", "xbar_rsp_valid": "south"}
    assert {row["pin"]: row["direction"] for row in rows}["xbar_rsp_valid"] == "output"


def test_committed_table_matches_abstract():
    rows = pin_table.read_table(ROOT / "flow" / "pin_table.tsv")
    abstract = lef_pins((ROOT / "views" / "l2s.lef").read_text())
    assert len(rows) == len(abstract) == 2506
    assert {row["pin"]: (row["layer"], [row["x_low"], row["y_low"], row["x_high"], row["y_high"]])
            for row in rows} == abstract


# -----------------------------------------------------------------------------
# Bad abstracts
# -----------------------------------------------------------------------------

def broken(tmp_path, old, new):
    text = SMALL.read_text()
    assert old in text
    path = tmp_path / "broken.lef"
    path.write_text(text.replace(old, new, 1))
    return path


def test_truncated_pin_fails(tmp_path):
    text = SMALL.read_text()
    path = tmp_path / "truncated.lef"
    path.write_text(text[:text.index("  END fab_in_addr[13]")])
    out = tmp_path / "pin_table.tsv"
    result = generate(path, out)
    assert result.returncode == 1
    assert "fab_in_addr[13]" in result.stderr and "not closed" in result.stderr
    assert not out.exists()


def test_pin_without_end_fails(tmp_path):
    path = broken(tmp_path, "  END fab_in_addr[13]\n", "")
    result = generate(path, tmp_path / "pin_table.tsv")
    assert result.returncode == 1
    assert "unexpected 'PIN notice_epoch'" in result.stderr


def test_unknown_layer_fails(tmp_path):
    path = broken(tmp_path, "LAYER M5 ;", "LAYER M12 ;")
    result = generate(path, tmp_path / "pin_table.tsv")
    assert result.returncode == 1
    assert "layer M12" in result.stderr


def test_unknown_statement_fails(tmp_path):
    path = broken(tmp_path, "    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAGATEAREA 0.1 ;\n")
    result = generate(path, tmp_path / "pin_table.tsv")
    assert result.returncode == 1
    assert "ANTENNAGATEAREA" in result.stderr


def test_pin_off_the_edge_fails(tmp_path):
    path = broken(tmp_path, "RECT  130.56 231.516 130.584 231.6 ;", "RECT  130.56 200.516 130.584 200.6 ;")
    result = generate(path, tmp_path / "pin_table.tsv")
    assert result.returncode == 1
    assert "edge" in result.stderr
