"""Cell kinds on small netlists written here, one with a cell that no pattern knows."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("cell_kinds.py")

ASAP7 = """module tru (a, b, c, clk, y);
  input a, b, c, clk;
  output y;
  wire s, co, n1, n2;
  FAx1_ASAP7_75t_L \\u_interp.add0  (.A(a), .B(b), .CI(c), .CON(co), .SN(s));
  AO21x1_ASAP7_75t_L _1_ (.A1(s), .A2(co), .B(a), .Y(n1));
  {extra}
  INVx1_ASAP7_75t_L _2_ (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \\u_interp.product[0]$_DFF_P_  (.CLK(clk), .D(n2), .QN(y));
endmodule
"""

SG13G2 = """module tru (a, b, clk, y);
  input a, b, clk;
  output y;
  wire n1;
  sg13g2_xor2_1 _1_ (.A(a), .B(b), .X(n1));
  {extra}
  sg13g2_dfrbpq_1 \\u_interp.product[0]$_DFF_P_  (.CLK(clk), .D(n1), .Q(y), .RESET_B(b));
endmodule
"""


def run(tmp_path, kit, text):
    netlist = tmp_path / f"{kit}.v"
    netlist.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), f"test={kit}:{netlist}", "--groups", "u_interp.product"],
                          capture_output=True, text=True)


def row(output, kind):
    for line in output.splitlines():
        if line.startswith(kind):
            return line[len(kind):].split()
    raise AssertionError(f"no row '{kind}' in\n{output}")


def test_asap7_kinds(tmp_path):
    result = run(tmp_path, "asap7", ASAP7.format(extra=""))
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "adder")[0] == "1"
    assert row(result.stdout, "complex")[0] == "1"
    assert row(result.stdout, "inverter")[0] == "1"
    assert row(result.stdout, "flop bits")[0] == "1"
    assert row(result.stdout, "u_interp.product")[0] == "3"


def test_sg13g2_kinds(tmp_path):
    result = run(tmp_path, "sg13g2", SG13G2.format(extra=""))
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "simple")[0] == "1"
    assert row(result.stdout, "flop bits")[0] == "1"


def test_asap7_unknown_cell(tmp_path):
    extra = "NOTACELLx1_ASAP7_75t_L _9_ (.A(a), .Y(n1));"
    result = run(tmp_path, "asap7", ASAP7.format(extra=extra))
    assert result.returncode == 1
    assert "UNKNOWN CELL asap7 NOTACELLx1_ASAP7_75t_L" in result.stderr


def test_sg13g2_unmapped_library_cell(tmp_path):
    extra = "sg13g2_ebufn_2 _9_ (.A(a), .TE_B(b), .Z(n1));"
    result = run(tmp_path, "sg13g2", SG13G2.format(extra=extra))
    assert result.returncode == 1
    assert "UNKNOWN CELL sg13g2 sg13g2_ebufn_2" in result.stderr
