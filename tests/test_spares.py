# =============================================================================
# test_spares.py    Spare cell rule, spare check and scan exemptions
# =============================================================================

import copy
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases"
LEF_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CELL_LEFS = [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]

SPARE_SETTINGS = """\
set spare_prefix          spare_
set spare_group_cells {
    flop   SDFHx1_ASAP7_75t_R   1
    nand2  NAND2x1_ASAP7_75t_L  2
    inv    INVx1_ASAP7_75t_L    1
    hold   BUFx2_ASAP7_75t_R    1
}
set spare_tie_high        TIEHIx1_ASAP7_75t_R
set spare_tie_low         TIELOx1_ASAP7_75t_R
set spare_group_span      6.0
set spare_reach {flop 30.0 nand2 30.0 inv 30.0 hold 15.0}
set spare_group_minimum   2
set spare_control_registers {u_epoch_ctrl.* entry_*_q}
set spare_control_excluded {entry_wdata_q}
set spare_one_cycle_registers {u_epoch_ctrl.epoch_q}
"""

FLOORPLAN_SETTINGS = """\
set core_margin          1.08
set keepout_width_share  0.20
set keepout_height_share 0.25
"""

GROUPS = """\
# group  x  y  region  cells
g001  12.0  10.0  data     7
g002  30.0  20.0  control  7
"""

PORTS = {"clk": "input", "din": "input", "scan_en": "input", "scan_in": "input", "dout": "output",
         "dout2": "output"}

# Two functional registers in reach, one wide register outside the control
# region far from every group
FUNCTIONAL = {
    "u_epoch_ctrl.epoch_q[0]$_DFF_P_": ("SDFHx1_ASAP7_75t_R", 28.0, 22.0,
                                        {"CLK": "clk", "D": "din", "SE": "scan_en", "SI": "scan_in", "QN": "q0"}),
    "entry_fresh_q[0]$_DFF_P_": ("SDFHx1_ASAP7_75t_R", 14.0, 12.0,
                                 {"CLK": "clk", "D": "q0", "SE": "scan_en", "SI": "q0", "QN": "dout"}),
    "entry_wdata_q[0]$_DFF_P_": ("SDFHx1_ASAP7_75t_R", 58.0, 2.0,
                                 {"CLK": "clk", "D": "din", "SE": "scan_en", "SI": "dout", "QN": "dout2"}),
}


def spare_group(number, x, y):
    prefix = f"spare_g{number:03d}"
    high, low = f"{prefix}_hi", f"{prefix}_lo"
    return {
        f"{prefix}_tiehi": ("TIEHIx1_ASAP7_75t_R", x - 2.0, y, {"H": high}),
        f"{prefix}_tielo": ("TIELOx1_ASAP7_75t_R", x - 2.0, y + 0.27, {"L": low}),
        f"{prefix}_flop_1": ("SDFHx1_ASAP7_75t_R", x, y, {"CLK": low, "D": low, "SE": low, "SI": low}),
        f"{prefix}_nand2_1": ("NAND2x1_ASAP7_75t_L", x, y + 0.27, {"A": high, "B": high}),
        f"{prefix}_nand2_2": ("NAND2x1_ASAP7_75t_L", x + 1.0, y + 0.27, {"A": high, "B": high}),
        f"{prefix}_inv_1": ("INVx1_ASAP7_75t_L", x, y + 0.54, {"A": low}),
        f"{prefix}_hold_1": ("BUFx2_ASAP7_75t_R", x + 1.0, y + 0.54, {"A": low}),
    }


def good_case():
    cells = dict(FUNCTIONAL)
    cells.update(spare_group(1, 12.0, 10.0))
    cells.update(spare_group(2, 30.0, 20.0))
    return copy.deepcopy(cells)


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def verilog(cells, ports=PORTS):
    nets = sorted({net for _, _, _, pins in cells.values() for net in pins.values()} - set(ports))
    lines = [f"module top ({', '.join(ports)});"]
    lines += [f" {direction} {port};" for port, direction in ports.items()]
    lines += [f" wire {escaped(net)};" for net in nets]
    for name, (master, _, _, pins) in cells.items():
        connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
        lines.append(f" {master} {escaped(name)} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def layout(cells, ports=PORTS):
    members = {}
    for name, (_, _, _, pins) in cells.items():
        for pin, net in pins.items():
            members.setdefault(net, []).append(f"( {def_name(name)} {pin} )")
    for port in ports:
        members.setdefault(port, []).insert(0, f"( PIN {port} )")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 40000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, (master, x, y, _) in cells.items():
        lines.append(f"    - {def_name(name)} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for port, direction in ports.items():
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction.upper()} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(members)} ;"]
    for net, connections in members.items():
        lines.append(f"    - {net if net in ports else def_name(net)} {' '.join(connections)} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def check(folder, cells, groups=GROUPS, settings=SPARE_SETTINGS):
    (folder / "settings").mkdir(exist_ok=True)
    (folder / "settings" / "spares.tcl").write_text(settings)
    (folder / "settings" / "floorplan.tcl").write_text(FLOORPLAN_SETTINGS)
    (folder / "spare_groups.txt").write_text(groups)
    (folder / "top.v").write_text(verilog(cells))
    (folder / "top.def").write_text(layout(cells))
    return run(SCRIPTS / "check_spares.py", folder / "top.v", folder / "top.def", "--groups",
               folder / "spare_groups.txt", "--settings", folder / "settings", "--lef", *CELL_LEFS)


def run(script, *words):
    return subprocess.run([sys.executable, str(script), *map(str, words)], capture_output=True, text=True,
                          check=False)


def figure(output, key):
    for line in output.splitlines():
        if line.startswith(key + " "):
            return line.split()[1]
    raise AssertionError(f"no figure '{key}' in\n{output}")


# -----------------------------------------------------------------------------
# Spare check
# -----------------------------------------------------------------------------

def test_good_case_passes(tmp_path):
    result = check(tmp_path, good_case())
    assert result.returncode == 0, result.stdout + result.stderr
    assert figure(result.stdout, "groups") == "2"
    assert figure(result.stdout, "unused_spares") == "10"
    assert figure(result.stdout, "spare_cells") == "14"
    assert figure(result.stdout, "faults") == "0"


def test_removed_tie_fails(tmp_path):
    cells = good_case()
    del cells["spare_g001_nand2_1"][3]["B"]
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "untied: spare_g001_nand2_1 input B unconnected" in result.stdout
    assert "count: group g001 holds 1 unused nand2, the plan 2" in result.stdout


def test_tie_of_another_group_fails(tmp_path):
    cells = good_case()
    cells["spare_g001_inv_1"][3]["A"] = "spare_g002_lo"
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "spare_g001_inv_1 input A is tied by spare_g002_tielo, not by a tie cell of its group" in result.stdout


def test_moved_group_fails(tmp_path):
    result = check(tmp_path, good_case(), groups=GROUPS.replace("30.0  20.0", "30.0  28.0"))
    assert result.returncode == 1
    assert "span: spare_g002_flop_1 is 7.9 um from the centre of group g002" in result.stdout


def test_cell_moved_from_its_group_fails(tmp_path):
    cells = good_case()
    master, x, y, pins = cells["spare_g001_inv_1"]
    cells["spare_g001_inv_1"] = (master, x + 7.0, y, pins)
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "span: spare_g001_inv_1 is 7.1 um from the centre of group g001" in result.stdout


def test_short_kind_fails(tmp_path):
    cells = good_case()
    del cells["spare_g002_nand2_2"]
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "missing: spare_g002_nand2_2 is not in the netlist" in result.stdout
    assert "count: group g002 holds 1 unused nand2, the plan 2" in result.stdout


def test_register_out_of_reach_fails(tmp_path):
    cells = good_case()
    master, _, _, pins = cells["u_epoch_ctrl.epoch_q[0]$_DFF_P_"]
    cells["u_epoch_ctrl.epoch_q[0]$_DFF_P_"] = (master, 50.0, 21.0, pins)
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert ("reach: control register u_epoch_ctrl.epoch_q[0]$_DFF_P_: nearest unused hold at 21.8 um (reach 15 um)"
            in result.stdout)
    assert "reach: one-cycle driver u_epoch_ctrl.epoch_q[0]$_DFF_P_" in result.stdout


def test_used_spare_is_functional(tmp_path):
    cells = good_case()
    cells["spare_g002_flop_1"][3]["CLK"] = "clk"
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "spare_g002_flop_1: CLK on port net clk" in result.stdout
    assert "count: group g002 holds 0 unused flop, the plan 1" in result.stdout


def test_too_few_groups_fail(tmp_path):
    settings = SPARE_SETTINGS.replace("spare_group_minimum   2", "spare_group_minimum   3")
    result = check(tmp_path, good_case(), settings=settings)
    assert result.returncode == 1
    assert "groups: 2 groups, fewer than 3" in result.stdout


def test_unmatched_register_pattern_fails(tmp_path):
    settings = SPARE_SETTINGS.replace("{u_epoch_ctrl.epoch_q}", "{u_epoch_ctrl.epoch_q u_tag_pipe.t1_valid_q}")
    result = check(tmp_path, good_case(), settings=settings)
    assert result.returncode == 1
    assert "registers: one-cycle driver pattern u_tag_pipe.t1_valid_q matches no register" in result.stdout


def test_unparsed_group_line_fails(tmp_path):
    result = check(tmp_path, good_case(), groups=GROUPS + "g003 31.0 control 7\n")
    assert result.returncode == 1
    assert "line 4: unparsed line" in result.stderr
    assert "spares unknown" in result.stdout


def test_missing_group_report_fails(tmp_path):
    check(tmp_path, good_case())
    (tmp_path / "spare_groups.txt").unlink()
    result = run(SCRIPTS / "check_spares.py", tmp_path / "top.v", tmp_path / "top.def", "--groups",
                 tmp_path / "spare_groups.txt", "--settings", tmp_path / "settings", "--lef", *CELL_LEFS)
    assert result.returncode == 1
    assert "spare_groups.txt" in result.stderr


# -----------------------------------------------------------------------------
# Spare list view
# -----------------------------------------------------------------------------

def test_spare_list(tmp_path):
    cells = good_case()
    cells["spare_g002_flop_1"][3]["CLK"] = "clk"
    check(tmp_path, cells)
    out = tmp_path / "l2s_spares.txt"
    result = run(SCRIPTS / "spare_list.py", tmp_path / "top.def", "--lef", *CELL_LEFS, "--settings",
                 tmp_path / "settings" / "spares.tcl", "--out", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.startswith("# l2s_spares.txt    generated by scripts/spare_list.py from top.def\n")
    rows = [line.split() for line in text.splitlines() if line.startswith("spare_")]
    assert len(rows) == 9
    assert ["spare_g001_flop_1", "SDFHx1_ASAP7_75t_R", "12.000", "10.000", "g001"] in rows
    assert not any(row[0] == "spare_g002_flop_1" for row in rows)


def test_spare_list_without_spares_fails(tmp_path):
    (tmp_path / "top.def").write_text(layout(dict(FUNCTIONAL)))
    (tmp_path / "spares.tcl").write_text(SPARE_SETTINGS)
    result = run(SCRIPTS / "spare_list.py", tmp_path / "top.def", "--lef", *CELL_LEFS, "--settings",
                 tmp_path / "spares.tcl", "--out", tmp_path / "l2s_spares.txt")
    assert result.returncode == 1
    assert "no unused spare cell" in result.stderr


# -----------------------------------------------------------------------------
# Scan chains: unused spares exempt, used ones functional
# -----------------------------------------------------------------------------

SPARE_LINES = """
 TIELOx1_ASAP7_75t_R spare_g001_tielo (.L(spare_g001_lo));
 TIEHIx1_ASAP7_75t_R spare_g001_tiehi (.H(spare_g001_hi));
 SDFHx1_ASAP7_75t_R spare_g001_flop_1 (.CLK(spare_g001_lo), .D(spare_g001_lo), .SE(spare_g001_lo),
     .SI(spare_g001_lo), .QN());
 NAND2x1_ASAP7_75t_L spare_g001_nand2_1 (.A(spare_g001_hi), .B(spare_g001_hi), .Y());
endmodule
"""


def scan_netlist(folder, clock="spare_g001_lo"):
    text = (CASES / "scan_small.v").read_text()
    spare = SPARE_LINES.replace(".CLK(spare_g001_lo)", f".CLK({clock})")
    netlist = folder / "scan_spares.v"
    netlist.write_text(re.sub(r"^endmodule\s*$", spare, text, count=1, flags=re.M))
    return netlist


def test_scan_chains_exempt_unused_spare(tmp_path):
    result = run(SCRIPTS / "scan_chains.py", scan_netlist(tmp_path), CASES / "scan_small_chains.txt",
                 "--table", tmp_path / "chains.txt")
    assert result.returncode == 0, result.stdout
    assert "unused spare flops, on no chain: 1" in result.stdout


def test_scan_chains_used_spare_is_functional(tmp_path):
    result = run(SCRIPTS / "scan_chains.py", scan_netlist(tmp_path, clock="clk_core"),
                 CASES / "scan_small_chains.txt", "--table", tmp_path / "chains.txt")
    assert result.returncode == 1
    assert "chain fault: scan flop on no chain: spare_g001_flop_1" in result.stdout
    assert "unused spare flops, on no chain: 0" in result.stdout


def test_scan_description_exempts_unused_spare(tmp_path):
    out = tmp_path / "scan.txt"
    result = run(SCRIPTS / "scan_description.py", scan_netlist(tmp_path), CASES / "scan_small_chains.txt",
                 "--out", out)
    assert result.returncode == 0, result.stderr
    assert "# The 1 unused spare flops are on no chain" in out.read_text()
    assert "spare_g001" not in out.read_text()


def test_scan_description_used_spare_fails(tmp_path):
    result = run(SCRIPTS / "scan_description.py", scan_netlist(tmp_path, clock="clk_core"),
                 CASES / "scan_small_chains.txt", "--out", tmp_path / "scan.txt")
    assert result.returncode == 1
    assert "1 flops on no chain, such as spare_g001_flop_1" in result.stderr


def floorplan_chains(folder, clock):
    """Floorplan check's scan verdicts on 17 one-flop chains and a spare group."""
    cells = {}
    ports = {"clk_core": "input", "scan_en": "input"}
    for chain in range(17):
        ports[f"scan_in[{chain}]"] = "input"
        ports[f"scan_out[{chain}]"] = "output"
        cells[f"chain{chain}_q"] = ("SDFHx1_ASAP7_75t_R", 10.0 + chain, 10.0,
                                    {"CLK": "clk_core", "D": f"scan_in[{chain}]", "SE": "scan_en",
                                     "SI": f"scan_in[{chain}]", "QN": f"scan_out[{chain}]"})
    cells.update(spare_group(1, 30.0, 20.0))
    cells["spare_g001_flop_1"][3]["CLK"] = clock
    (folder / "chains.def").write_text(layout(cells, ports))
    lefs = [word for lef in CELL_LEFS for word in ("--lef", lef)]
    result = run(SCRIPTS / "check_floorplan.py", "--def", folder / "chains.def", "--settings",
                 ROOT / "flow" / "settings", *lefs)
    verdicts = {line.split()[1]: line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))}
    assert "scan_chains" in verdicts, result.stdout + result.stderr
    return verdicts


def test_floorplan_check_exempts_unused_spare(tmp_path):
    verdicts = floorplan_chains(tmp_path, "spare_g001_lo")
    assert verdicts["scan_flops"].startswith("PASS  scan_flops         17 scan flops, 0 plain flops; 1 unused spare")
    assert verdicts["scan_chains"].startswith("PASS"), verdicts["scan_chains"]


def test_floorplan_check_used_spare_is_functional(tmp_path):
    verdicts = floorplan_chains(tmp_path, "clk_core")
    assert "18 scan flops" in verdicts["scan_flops"]
    assert verdicts["scan_chains"].startswith("FAIL"), verdicts["scan_chains"]
    assert "1 scan flops in no chain" in verdicts["scan_chains"]


# -----------------------------------------------------------------------------
# Clock gating and hold buffers
# -----------------------------------------------------------------------------

LIBERTY = r"""
library (small) {
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (TIEHIx1) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (TIELOx1) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (SDFHx1) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "(!D * !SE) + (SE * !SI)"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L ,\
               L H L : - : H ";
    }
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK & IQ"; }
  }
}
"""

# One register behind the clock gate, one outside it, and a spare group
GATED_NETLIST = r"""
module top (clk_core, din, en, scan_en, dout);
 input clk_core;
 input din;
 input en;
 input scan_en;
 output dout;
 wire gclk;
 wire qa;
 wire h1;
 wire spare_g001_lo;
 ICGx1 u_gate (.CLK(clk_core), .ENA(en), .SE(scan_en), .GCLK(gclk));
 SDFHx1 reg_a (.CLK(gclk), .D(din), .SE(scan_en), .SI(din), .QN(qa));
 BUFx2 hold1 (.A(qa), .Y(h1));
 SDFHx1 reg_b (.CLK(clk_core), .D(h1), .SE(scan_en), .SI(qa), .QN(dout));
 TIELOx1 spare_g001_tielo (.L(spare_g001_lo));
 SDFHx1 spare_g001_flop_1 (.CLK(spare_g001_lo), .D(spare_g001_lo), .SE(spare_g001_lo), .SI(spare_g001_lo), .QN());
 BUFx2 spare_g001_hold_1 (.A(spare_g001_lo), .Y());
 BUFx2 spare_g001_hold_2 (.A(spare_g001_lo), .Y());
endmodule
"""


def write_gated(folder, netlist):
    (folder / "cells.lib").write_text(LIBERTY)
    (folder / "top.v").write_text(netlist)
    return folder / "top.v", folder / "cells.lib"


def test_gating_leaves_out_unused_spare_flops(tmp_path):
    netlist, liberty = write_gated(tmp_path, GATED_NETLIST)
    result = run(SCRIPTS / "check_gating.py", netlist, "--liberty", liberty, "--minimum", 50)
    assert result.returncode == 0, result.stderr
    assert figure(result.stdout, "registers") == "2"
    assert figure(result.stdout, "unused_spare_flops") == "1"
    assert figure(result.stdout, "gated_percent") == "50.0"


def test_gating_counts_used_spare_flop(tmp_path):
    text = GATED_NETLIST.replace("spare_g001_flop_1 (.CLK(spare_g001_lo)", "spare_g001_flop_1 (.CLK(clk_core)")
    netlist, liberty = write_gated(tmp_path, text)
    result = run(SCRIPTS / "check_gating.py", netlist, "--liberty", liberty, "--minimum", 50)
    assert result.returncode == 1
    assert figure(result.stdout, "registers") == "3"
    assert figure(result.stdout, "unused_spare_flops") == "0"


def test_hold_buffers_leave_out_spare_hold_kind(tmp_path):
    text = GATED_NETLIST.replace("spare_g001_hold_", "hold_spare_")
    netlist, liberty = write_gated(tmp_path, text)
    result = run(SCRIPTS / "check_hold_buffers.py", netlist, "--liberty", liberty, "--maximum", 1)
    assert result.returncode == 0, result.stderr
    assert figure(result.stdout, "hold_buffers") == "1"
    assert figure(result.stdout, "unused_spares") == "3"
    assert figure(result.stdout, "standard_cells") == "5"
