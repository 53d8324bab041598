# =============================================================================
# test_power_checks.py    Power table, clock gating and hold buffer checks
# =============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
POWER_TABLE = ROOT / "scripts" / "power_table.py"
CHECK_GATING = ROOT / "scripts" / "check_gating.py"
CHECK_HOLD = ROOT / "scripts" / "check_hold_buffers.py"

LIBERTY = r"""
library (small) {
  /* buffer, inverter, gate, scan flop, clock gate */
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2x2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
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

MACRO_LIBERTY = """
library (macro) {
  cell (fakeram_4x2) {
    pin (clk) { direction : input; clock : true; }
    bus (addr_in) { bus_type : address; direction : input; }
    bus (rd_out) { bus_type : data; direction : output; }
  }
}
"""

# Two ungated registers on clk_core (one loading under an enable from the
# din port), one on clk_notice driving dout, one behind the clock gate.
NETLIST = r"""
module top (clk_core, clk_notice, din, en, scan_en, scan_in, dout, rd);
 input clk_core;
 input clk_notice;
 input din;
 input en;
 input scan_en;
 input scan_in;
 output dout;
 output [1:0] rd;

 wire clknet;
 wire gclk;
 wire qa;
 wire qb;
 wire qc;
 wire h1;
 wire h2;
 wire h3;
 wire r1;
 wire mclk;

 BUFx2 clkbuf_0 (.A(clk_core), .Y(clknet));
 BUFx2 macro_clock_0 (.A(clknet), .Y(mclk));
 ICGx1 \u_queue.u_gate  (.CLK(clknet), .ENA(en), .SE(scan_en), .GCLK(gclk));
 SDFHx1 \reg_a$_DFFE_PP_  (.CLK(clknet), .D(din), .SE(scan_en), .SI(scan_in), .QN(qa));
 SDFHx1 \u_unit.reg_b[0]$_DFFE_PP_  (.CLK(clknet), .D(qc), .SE(scan_en), .SI(h1), .QN(qb));
 SDFHx1 \u_queue.reg_c$_DFF_P_  (.CLK(gclk), .D(qb), .SE(scan_en), .SI(qb), .QN(qc));
 SDFHx1 \u_notice.reg_d$_DFF_P_  (.CLK(clk_notice), .D(r1), .SE(scan_en), .SI(qc), .QN(dout));
 BUFx2 hold1 (.A(qa), .Y(h1));
 BUFx2 hold2 (.A(qc), .Y(h2));
 BUFx2 hold3 (.A(h2), .Y(h3));
 INVx1 rebuffer1 (.A(qb), .Y(r1));
 fakeram_4x2 u_ram (.clk(mclk), .addr_in({h3, qb}), .rd_out(rd));
endmodule
"""

DEF = r"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
COMPONENTS 4 ;
    - clkbuf_0 BUFx2 + PLACED ( 0 0 ) N ;
    - u_gate ICGx1 + PLACED ( 0 0 ) N ;
    - reg_a SDFHx1 + PLACED ( 0 0 ) N ;
    - reg_b SDFHx1
      + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet ( clkbuf_0 Y ) ( u_gate CLK ) ( reg_a CLK ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 10 * ) ;
    - gclk ( u_gate GCLK ) ( reg_b CLK ) + USE CLOCK ;
    - en ( PIN en ) ( u_gate ENA ) + USE SIGNAL ;
    - qa ( reg_a QN ) ( reg_b D ) + USE SIGNAL ;
END NETS
END DESIGN
"""

REPORT_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
REPORT_ROWS = [
    ("clkbuf_0", "BUFx2", 2e-3, 1e-3, 0.0, 3e-3),
    ("macro_clock_0", "BUFx2", 1e-3, 0.0, 0.0, 1e-3),
    ("u_queue.u_gate", "ICGx1", 1e-4, 0.0, 0.0, 1e-4),
    ("reg_a$_DFFE_PP_", "SDFHx1", 1.2e-3, 1e-4, 0.0, 1.3e-3),
    ("u_unit.reg_b[0]$_DFFE_PP_", "SDFHx1", 1.4e-3, 1e-4, 0.0, 1.5e-3),
    ("u_queue.reg_c$_DFF_P_", "SDFHx1", 1e-4, 0.0, 0.0, 1e-4),
    ("u_notice.reg_d$_DFF_P_", "SDFHx1", 1.1e-3, 0.0, 0.0, 1.1e-3),
    ("hold1", "BUFx2", 5e-5, 0.0, 0.0, 5e-5),
    ("hold2", "BUFx2", 5e-5, 0.0, 0.0, 5e-5),
    ("hold3", "BUFx2", 5e-5, 0.0, 0.0, 5e-5),
    ("rebuffer1", "INVx1", 3e-4, 0.0, 0.0, 3e-4),
    ("u_ram", "fakeram_4x2", 0.1, 0.0, 0.0, 0.1),
    ("FILLER_0_1", "FILLERxp5", 0.0, 0.0, 0.0, 0.0),
]


def run(script, *words):
    return subprocess.run([sys.executable, str(script), *map(str, words)],
                          capture_output=True, text=True, check=False)


def report_text(rows):
    return "\n".join([REPORT_HEADER] + ["\t".join(map(str, row)) for row in rows]) + "\n"


@pytest.fixture
def files(tmp_path):
    paths = {
        "liberty": tmp_path / "cells.lib",
        "macro": tmp_path / "macro.lib",
        "netlist": tmp_path / "top.v",
        "def": tmp_path / "top.def",
        "report": tmp_path / "instances.tsv",
    }
    paths["liberty"].write_text(LIBERTY)
    paths["macro"].write_text(MACRO_LIBERTY)
    paths["netlist"].write_text(NETLIST)
    paths["def"].write_text(DEF)
    paths["report"].write_text(report_text(REPORT_ROWS))
    return paths


def liberty(files):
    return ["--liberty", files["liberty"], files["macro"]]


def table_row(output, label):
    for line in output.splitlines():
        if line.startswith(label + "  "):
            return line[len(label):].split()
    raise AssertionError(f"no row '{label}' in\n{output}")


def figure(output, key):
    for line in output.splitlines():
        if line.startswith(key + " "):
            return line.split()[1]
    raise AssertionError(f"no figure '{key}' in\n{output}")


# -----------------------------------------------------------------------------
# Power table
# -----------------------------------------------------------------------------

def test_power_table_groups(files):
    result = run(POWER_TABLE, files["report"], files["netlist"], *liberty(files))
    assert result.returncode == 0, result.stderr
    output = result.stdout
    assert table_row(output, "registers outside every clock gate")[:4] == ["3", "3.70", "3.90", "1300.000"]
    assert table_row(output, "of those, on clk_core")[0] == "2"
    assert table_row(output, "of those, on clk_notice")[0] == "1"
    assert table_row(output, "of those, loading under an enable")[:3] == ["2", "2.60", "2.80"]
    assert table_row(output, "of those, driving or capturing a port")[0] == "1"
    assert table_row(output, "ungated registers driving or capturing a port")[0] == "2"
    assert table_row(output, "registers behind the 1 clock gates")[0] == "1"
    assert table_row(output, "clock tree buffers")[0] == "1"
    assert table_row(output, "clock buffers to SRAM clock pins only")[0] == "1"
    assert table_row(output, "hold buffers (hold*)")[0] == "3"
    assert table_row(output, "repair buffers (rebuffer*)")[0] == "1"
    assert table_row(output, "fill and tap cells")[0] == "1"
    assert table_row(output, "u_unit")[:4] == ["1", "1.50", "0", "0.00"]
    assert table_row(output, "reg_a")[:4] == ["1", "1.30", "1", "1.30"]
    assert figure(output, "macros_mw") == "100.000"
    assert figure(output, "report_mw") == "108.550"


def test_power_table_missing_file(files, tmp_path):
    result = run(POWER_TABLE, tmp_path / "absent.tsv", files["netlist"], *liberty(files))
    assert result.returncode != 0
    assert "absent.tsv" in result.stderr


def test_power_table_missing_column(files):
    text = report_text(REPORT_ROWS).replace("leakage_w", "leak_w")
    files["report"].write_text(text)
    result = run(POWER_TABLE, files["report"], files["netlist"], *liberty(files))
    assert result.returncode != 0
    assert "leakage_w" in result.stderr


@pytest.mark.parametrize("line", [
    "hold1\tBUFx2\t1e-8\t0.0\t0.0",
    "hold1\tBUFx2\tabout\t0.0\t0.0\t1e-8",
])
def test_power_table_unparsed_line(files, line):
    files["report"].write_text(report_text(REPORT_ROWS).replace(report_text(REPORT_ROWS[7:8]).splitlines()[1], line))
    result = run(POWER_TABLE, files["report"], files["netlist"], *liberty(files))
    assert result.returncode != 0
    assert "line 9" in result.stderr


def test_power_table_instance_absent_from_netlist(files):
    files["report"].write_text(report_text(REPORT_ROWS + [("hold9", "BUFx2", 5e-5, 0.0, 0.0, 5e-5)]))
    result = run(POWER_TABLE, files["report"], files["netlist"], *liberty(files))
    assert result.returncode != 0
    assert "hold9" in result.stderr


def test_power_table_unreadable_netlist(files):
    files["netlist"].write_text(NETLIST.replace(" BUFx2 hold1 (.A(qa), .Y(h1));", " assign h1 = qa;"))
    result = run(POWER_TABLE, files["report"], files["netlist"], *liberty(files))
    assert result.returncode != 0
    assert "assign" in result.stderr


# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------

def test_gating_passes_at_bound(files):
    result = run(CHECK_GATING, files["netlist"], *liberty(files), "--minimum", 25)
    assert result.returncode == 0, result.stderr
    assert figure(result.stdout, "registers") == "4"
    assert figure(result.stdout, "gated_percent") == "25.0"


def test_gating_fails_below_bound(files):
    result = run(CHECK_GATING, files["netlist"], *liberty(files), "--minimum", 65)
    assert result.returncode == 1
    assert "below 65%" in result.stderr


def test_gating_reads_def(files):
    result = run(CHECK_GATING, files["def"], *liberty(files), "--minimum", 50)
    assert result.returncode == 0, result.stderr
    assert figure(result.stdout, "gated_percent") == "50.0"


def test_gating_fails_on_def_count_mismatch(files):
    files["def"].write_text(DEF.replace("COMPONENTS 4 ;", "COMPONENTS 5 ;"))
    result = run(CHECK_GATING, files["def"], *liberty(files), "--minimum", 0)
    assert result.returncode == 1
    assert "COMPONENTS declares 5" in result.stderr


def test_gating_fails_on_untraced_clock(files):
    files["netlist"].write_text(NETLIST.replace(".CLK(clk_notice)", ".CLK(qa)"))
    result = run(CHECK_GATING, files["netlist"], *liberty(files), "--minimum", 0)
    assert result.returncode == 1
    assert "neither a port nor a clock gate" in result.stderr


def test_gating_fails_on_unknown_cell(files):
    files["netlist"].write_text(NETLIST.replace("INVx1 rebuffer1", "INVx9 rebuffer1"))
    result = run(CHECK_GATING, files["netlist"], *liberty(files), "--minimum", 0)
    assert result.returncode == 1
    assert "INVx9" in result.stderr


def test_gating_fails_on_missing_file(files, tmp_path):
    result = run(CHECK_GATING, tmp_path / "absent.v", *liberty(files), "--minimum", 0)
    assert result.returncode == 1
    assert "gated_percent unknown" in result.stdout


# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

def test_hold_buffers_by_class(files):
    result = run(CHECK_HOLD, files["netlist"], *liberty(files), "--maximum", 3)
    assert result.returncode == 0, result.stderr
    assert table_row(result.stdout, "SRAM macro input")[:2] == ["2", "1"]
    assert table_row(result.stdout, "scan input (SI)")[:2] == ["1", "1"]
    assert table_row(result.stdout, "other pin")[0] == "0"
    assert figure(result.stdout, "hold_buffers") == "3"


def test_hold_buffers_fail_above_bound(files):
    result = run(CHECK_HOLD, files["netlist"], *liberty(files), "--maximum", 2)
    assert result.returncode == 1
    assert "above 2" in result.stderr


def test_hold_buffers_fail_on_unparsed_netlist(files):
    files["netlist"].write_text(NETLIST.replace(".Y(h2));", ".Y(h2)"))
    result = run(CHECK_HOLD, files["netlist"], *liberty(files), "--maximum", 10)
    assert result.returncode == 1
    assert "hold_buffers unknown" in result.stdout


def test_hold_buffers_fail_on_unparsed_liberty(files):
    files["liberty"].write_text(LIBERTY.replace('pin (Y) { direction : output; function : "A"; }', "pin (Y) { ? }"))
    result = run(CHECK_HOLD, files["netlist"], *liberty(files), "--maximum", 10)
    assert result.returncode == 1
    assert "unparsed Liberty" in result.stderr
