import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"
SCRIPTS = ROOT / "scripts"


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def variant(tmp_path, source, old, new):
    text = source.read_text()
    assert text.count(old) == 1
    path = tmp_path / source.name
    path.write_text(text.replace(old, new))
    return path


def compare(model=CASES / "model.lib", flat=CASES / "ports.tsv"):
    return run("compare_timing_model.py", model, flat, "--cell", "block", "--tolerance", "2.0", "--corner", "SS")


# TIMING MODEL AGAINST FLAT TIMING
# The case's model has one arc (hold of data_in, data falling) 5 ps above its flat figure.
def test_model_fails_on_the_changed_arc():
    code, output = compare()
    assert code == 1
    assert "FAIL data_in hold clk rise fall min: model 19.00 ps, flat 14.00 ps, difference +5.00 ps" in output
    assert output.count("FAIL") == 1
    assert "timing model at SS: 8 arcs compared, 1 faults, tolerance 2.00 ps" in output


def test_model_passes_with_the_arc_restored(tmp_path):
    model = variant(tmp_path, CASES / "model.lib", 'values("19,12",', 'values("14,12",')
    code, output = compare(model)
    assert code == 0, output
    assert "8 arcs compared, 0 faults" in output


def test_model_clock_to_output_is_derated_and_interpolated(tmp_path):
    flat = variant(tmp_path, CASES / "ports.tsv", "# derate max 1.05", "# derate max 1.00")
    code, output = compare(flat=flat)
    assert code == 1
    assert "FAIL data_out clock_to_output clk rise rise max: model 124.00 ps, flat 130.20 ps" in output


def test_model_fails_on_an_arc_missing_from_flat_timing(tmp_path):
    flat = variant(tmp_path, CASES / "ports.tsv", "data_in\tsetup\tclk\trise\tfall\tmax\t40.000\t0.000\t0.000\t0.000\n", "")
    code, output = compare(flat=flat)
    assert code == 1
    assert "FAIL data_in setup clk rise fall max: in the model, not in the flat timing" in output


def test_model_fails_on_a_path_the_model_cannot_hold(tmp_path):
    flat = variant(tmp_path, CASES / "ports.tsv", "# derate min 0.95", "# unexpected: data_in rise max reaches output data_out\n# derate min 0.95")
    code, output = compare(flat=flat)
    assert code == 1
    assert "can't run" in output and "reaches output data_out" in output


def test_model_check_cannot_run_without_a_table(tmp_path):
    code, output = compare(flat=tmp_path / "missing.tsv")
    assert code == 1
    assert "FAIL timing model check can't run" in output
