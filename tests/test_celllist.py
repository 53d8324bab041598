# =============================================================================
# test_celllist.py    Cell-list generator and netlist check
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = ROOT / "scripts" / "celllist.py"
CHECKER = ROOT / "scripts" / "check_celllist.py"

sys.path.insert(0, str(ROOT / "scripts"))
import celllist  # noqa: E402


def run(*words):
    return subprocess.run([sys.executable, *map(str, words)], capture_output=True, text=True, check=False)


@pytest.fixture(scope="module")
def lists(tmp_path_factory):
    folder = tmp_path_factory.mktemp("celllist")
    allowed = folder / "allowed.txt"
    excluded = folder / "excluded.txt"
    physical = folder / "physical.txt"
    result = run(GENERATOR, "--allowed", allowed, "--excluded", excluded, "--physical", physical)
    assert result.returncode == 0, result.stderr
    return allowed, set(allowed.read_text().split()), set(excluded.read_text().split()), physical


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("base, reason", [
    ("AO21x1", None),
    ("AO211x2", None),
    ("AO222x2", None),
    ("AOI22x1", None),
    ("ICGx4DC", None),
    ("BUFx12f", None),
    ("DFFHQNV2Xx1", None),
    ("AO32x1", "three-input group"),
    ("AO31x2", "three-input group"),
    ("OA331x1", "three-input group"),
    ("AO322x2", "three-input group"),
    ("NAND2xp5", "fractional drive"),
    ("NAND2x1p5", "fractional drive"),
    ("CKINVDCx5p33", "fractional drive"),
    ("A2O1A1Ixp33", "fractional drive"),
    ("MAJx2", "majority or adder"),
    ("FAx1", "majority or adder"),
])
def test_rule(base, reason):
    assert celllist.exclusion_reason(base) == reason


def test_chained_names_use_their_group_digits():
    assert celllist.exclusion_reason("A2O1A1Ix1") is None
    assert celllist.exclusion_reason("A3O1A1Ix1") == "three-input group"


# -----------------------------------------------------------------------------
# Generated lists
# -----------------------------------------------------------------------------

def test_kit_lists(lists):
    _, allowed, excluded, physical_path = lists
    physical = set(physical_path.read_text().split())
    assert not allowed & excluded
    assert not physical & (allowed | excluded)
    for flavour in ("R", "L", "SL"):
        assert f"AO32x1_ASAP7_75t_{flavour}" in excluded
        assert f"AOI333xp33_ASAP7_75t_{flavour}" in excluded
        assert f"HAxp5_ASAP7_75t_{flavour}" in excluded
        assert f"AO21x1_ASAP7_75t_{flavour}" in allowed
        assert f"ICGx1_ASAP7_75t_{flavour}" in allowed
        assert f"SDFHx1_ASAP7_75t_{flavour}" in allowed
        assert f"TAPCELL_ASAP7_75t_{flavour}" in physical
        assert f"FILLERxp5_ASAP7_75t_{flavour}" in physical
        assert not any("xp" in name or name.split("_")[0].endswith("p5") for name in allowed)
    assert not any(name.endswith("_SRAM") for name in allowed | excluded)
    sizes = {flavour: sum(name.endswith(f"_ASAP7_75t_{flavour}") for name in allowed) for flavour in ("R", "L", "SL")}
    assert len(set(sizes.values())) == 1 and sizes["R"] > 0


def test_generator_refuses_bad_liberty(tmp_path):
    result = run(GENERATOR, "--liberty-dir", CASES / "celllist_liberty_bad",
                 "--allowed", tmp_path / "allowed.txt", "--excluded", tmp_path / "excluded.txt",
                 "--physical", tmp_path / "physical.txt")
    assert result.returncode == 1
    assert "AO32x1_ASAP7_75t_R" in result.stderr


def test_generator_refuses_missing_liberty(tmp_path):
    result = run(GENERATOR, "--liberty-dir", tmp_path,
                 "--allowed", tmp_path / "allowed.txt", "--excluded", tmp_path / "excluded.txt",
                 "--physical", tmp_path / "physical.txt")
    assert result.returncode == 1


# -----------------------------------------------------------------------------
# Netlist check
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("case", ["celllist_inside.v", "celllist_inside.def"])
def test_check_passes(lists, case):
    result = run(CHECKER, CASES / case, lists[0], "--physical", lists[3])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "outside_list 0" in result.stdout.splitlines()


@pytest.mark.parametrize("case", ["celllist_outside.v", "celllist_outside.def"])
def test_check_fails_on_ao32(lists, case):
    result = run(CHECKER, CASES / case, lists[0], "--physical", lists[3])
    assert result.returncode == 1
    assert "outside_list 1" in result.stdout.splitlines()
    assert "AO32x1_ASAP7_75t_R" in result.stdout


def test_check_refuses_rtl(lists):
    result = run(CHECKER, CASES / "celllist_behavioural.v", lists[0])
    assert result.returncode == 1
    assert "outside_list unknown" in result.stdout.splitlines()


def test_check_refuses_missing_inputs(lists, tmp_path):
    empty = tmp_path / "empty.txt"
    empty.write_text("")
    assert run(CHECKER, tmp_path / "absent.v", lists[0]).returncode == 1
    assert run(CHECKER, CASES / "celllist_inside.v", empty).returncode == 1


def test_check_counts_physical_cells_apart(lists):
    case = CASES / "celllist_inside.def"
    assert "FILLERxp5_ASAP7_75t_R" in case.read_text()
    apart = run(CHECKER, case, lists[0], "--physical", lists[3])
    assert apart.returncode == 0, apart.stdout + apart.stderr
    assert "physical_only 2" in apart.stdout.splitlines()
    strict = run(CHECKER, case, lists[0])
    assert strict.returncode == 1
    assert "outside_list 2" in strict.stdout.splitlines()
