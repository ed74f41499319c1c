import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "clock_tree.tsv"


def check(table, pending=None):
    extra = ["--pending", str(pending)] if pending else []
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_clock_tree.py"), *extra, str(table)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def variant(tmp_path, old, new):
    text = CASE.read_text()
    assert text.count(old) == 1
    path = tmp_path / CASE.name
    path.write_text(text.replace(old, new))
    return path


def test_clock_tree_passes_a_good_tree():
    code, output = check(CASE)
    assert code == 0, output
    assert "latest arrival 372.0 ps at sync0/CLK" in output
    assert "port registers llr_*: worst -9.5 ps at r0/CLK" in output


def test_clock_tree_fails_a_late_macro(tmp_path):
    bad = variant(tmp_path, "ram0/clk\t300.000\t345.000", "ram0/clk\t340.000\t391.000")
    code, output = check(bad)
    assert code == 1
    assert "FAIL insertion delay of clk is 391.0 ps at ram0/clk" in output


def test_clock_tree_fails_a_late_port_register(tmp_path):
    bad = variant(tmp_path, "port\tout_valid\toutput\tr1/CLK", "port\tout_valid\toutput\tsync0/CLK")
    code, output = check(bad)
    assert code == 1
    assert "FAIL port out_valid: sync0/CLK is +31.5 ps from the mean of clk at the slow corner" in output


def test_clock_tree_fails_an_early_axi_tree(tmp_path):
    bad = variant(tmp_path, "a1/CLK\t300.000\t340.000\t188.000\t208.000", "a1/CLK\t240.000\t280.000\t150.000\t170.000")
    code, output = check(bad)
    assert code == 1
    assert "FAIL axi_clk is -32.0 ps from clk at the slow corner" in output


def test_clock_tree_fails_an_unreadable_table(tmp_path):
    bad = variant(tmp_path, "a1/CLK\t300.000", "a1/CLK\tlate")
    code, output = check(bad)
    assert code != 0
    assert "clock_tree.tsv:9: unreadable line" in output


def pending_list(tmp_path, row):
    path = tmp_path / "pending"
    path.write_text("base_matrix  the project's own row\n" + row + "\n")
    return path


def test_clock_tree_holds_a_listed_port_register_open(tmp_path):
    bad = variant(tmp_path, "port\tout_valid\toutput\tr1/CLK", "port\tout_valid\toutput\tsync0/CLK")
    code, output = check(bad, pending_list(tmp_path, "port_registers  out_valid +31.5 ps  late leaf"))
    assert code == 0, output
    assert "pending port out_valid: sync0/CLK is +31.5 ps" in output


def test_clock_tree_fails_a_port_register_beyond_its_listed_figure(tmp_path):
    bad = variant(tmp_path, "port\tout_valid\toutput\tr1/CLK", "port\tout_valid\toutput\tsync0/CLK")
    code, output = check(bad, pending_list(tmp_path, "port_registers  out_valid +31.0 ps  late leaf"))
    assert code == 1
    assert "FAIL port out_valid: sync0/CLK is +31.5 ps from the mean of clk at the slow corner" in output


def test_clock_tree_fails_a_listed_port_that_meets(tmp_path):
    code, output = check(CASE, pending_list(tmp_path, "port_registers  out_valid +31.5 ps  late leaf"))
    assert code == 1
    assert "FAIL port out_valid is pending but its registers are within 30 ps: remove the row" in output


def test_clock_tree_fails_a_pending_row_without_a_figure(tmp_path):
    code, output = check(CASE, pending_list(tmp_path, "port_registers  out_valid late leaf"))
    assert code != 0
    assert "a port_registers row needs a port and a figure in ps" in output
