import os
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


def compare(model=CASES / "model.lib", flat=CASES / "ports.tsv", *options):
    return run("compare_timing_model.py", model, flat, "--cell", "block", "--tolerance", "2.0", "--corner", "SS", *options)


def abstract(lef=CASES / "block.lef", def_file=CASES / "block.def"):
    return run("check_abstract.py", lef, def_file, "--technology", CASES / "technology.lef", "--supply-layer", "M9")


# TIMING MODEL AGAINST FLAT TIMING
# The case's model has one arc (hold of data_in, data falling) 5 ps above its flat figure.
def test_model_fails_on_the_changed_arc():
    code, output = compare()
    assert code == 1
    assert "FAIL data_in hold clk rise fall min: model 19.00 ps, flat 14.00 ps, difference +5.00 ps" in output
    assert output.count("FAIL") == 1
    assert "timing model at SS: 8 arcs compared, 1 faults, tolerance 2.00 ps optimistic, 2.00 ps pessimistic" in output


# A larger hold requirement in the model only costs the top margin, so it may reach the bound
# for pessimism. A smaller one would hide a hold miss and fails at the tolerance.
def test_model_allows_pessimism_up_to_its_bound():
    code, output = compare(CASES / "model.lib", CASES / "ports.tsv", "--pessimism", "6.0")
    assert code == 0, output
    assert "8 arcs compared, 0 faults, tolerance 2.00 ps optimistic, 6.00 ps pessimistic" in output


def test_model_fails_an_optimistic_arc_within_the_bound_for_pessimism(tmp_path):
    model = variant(tmp_path, CASES / "model.lib", 'values("19,12",', 'values("9,12",')
    code, output = compare(model, CASES / "ports.tsv", "--pessimism", "6.0")
    assert code == 1
    assert "FAIL data_in hold clk rise fall min: model 9.00 ps, flat 14.00 ps, difference -5.00 ps" in output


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


# ABSTRACT AGAINST THE LAYOUT
def test_abstract_passes_the_case():
    code, output = abstract()
    assert code == 0, output
    assert "4 signal pins, M9 straps as supply pins: VDD 2, VSS 1, signal layers M1 M2 M3 M4 M5, 0 faults" in output


def test_abstract_fails_on_a_moved_pin(tmp_path):
    lef = variant(tmp_path, CASES / "block.lef", "RECT 0 5.988 0.084 6.012", "RECT 0 6.988 0.084 7.012")
    code, output = abstract(lef)
    assert code == 1
    assert ("FAIL pin data_in: LEF M4 (0.000, 6.988, 0.084, 7.012) on the west edge at 7.000 um, "
            "DEF M4 (0.000, 5.988, 0.084, 6.012) on the west edge at 6.000 um") in output
    assert output.count("FAIL") == 1


def test_abstract_fails_without_supply_pins(tmp_path):
    lef = variant(tmp_path, CASES / "block.lef", "  PIN VSS\n", "  PIN VSS_UNUSED\n")
    lef = variant(tmp_path, lef, "  END VSS\n", "  END VSS_UNUSED\n")
    code, output = abstract(lef)
    assert code == 1
    assert "FAIL the LEF carries no supply pin VSS" in output


def test_abstract_fails_on_a_strap_that_is_not_a_pin(tmp_path):
    lef = variant(tmp_path, CASES / "block.lef", "        RECT 14.6 0 15.4 16 ;\n", "")
    code, output = abstract(lef)
    assert code == 1
    assert "FAIL supply pin VDD: 1 of its 2 straps on M9 are not pins in the LEF, first at x 15.000 um" in output


def test_abstract_fails_on_an_open_routing_layer(tmp_path):
    lef = variant(tmp_path, CASES / "block.lef", "    LAYER M3 ;\n      RECT 0 0 20 16 ;\n", "    LAYER M3 ;\n      RECT 0 0 20 8 ;\n")
    code, output = abstract(lef)
    assert code == 1
    assert "FAIL obstruction on M3 leaves 160.000 um2 of the outline open (50.00%)" in output


def test_abstract_fails_on_another_outline(tmp_path):
    lef = variant(tmp_path, CASES / "block.lef", "SIZE 20 BY 16 ;", "SIZE 20 BY 16.5 ;")
    code, output = abstract(lef)
    assert code == 1
    assert "FAIL outline: LEF 20.000 x 16.500 um, DEF 20.000 x 16.000 um" in output


# PIN TABLE
def test_pin_table_orders_each_edge():
    code, output = run("pin_table.py", CASES / "block.def", "--source", "block.def", "--pins", CASES / "block_pins.tsv")
    assert code == 0, output
    assert "The outline is 20.000 um wide and 16.000 um high" in output
    assert "``data_out``  output     east   M4     6.000          1" in output
    assert "``VDD``  inout      2 on M9     1 on M8, 2 on M9" in output


def test_pin_table_refuses_a_def_off_the_pin_list(tmp_path):
    pins = variant(tmp_path, CASES / "block_pins.tsv", "data_out\teast\tM4", "data_out\teast\tM6")
    code, output = run("pin_table.py", CASES / "block.def", "--pins", pins)
    assert code == 1
    assert "pin_table: the DEF does not match the pin list's data_out east M6" in output


# DELIVERED SDC READ ALONE
# The check reads the case's SDC on its two-flop netlist in OpenSTA with the kit's slow cells.
def read_alone(sdc):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libs = [platform / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", platform / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]
    environment = dict(os.environ, HANDOFF_SDC=str(sdc), HANDOFF_LIBS=" ".join(map(str, libs)), MACRO_LIBS="",
                       HANDOFF_NETLIST=str(CASES / "handoff.v"), TOP="block")
    result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "flow" / "handoff_sdc_check.tcl")],
                            capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def test_delivered_sdc_is_read_alone():
    code, output = read_alone(CASES / "handoff.sdc")
    assert code == 0, output
    assert "read alone, clocks clk, axi_clk, 0 faults" in output


def test_delivered_sdc_fails_when_it_sources_the_installation(tmp_path):
    sdc = variant(tmp_path, CASES / "handoff.sdc", "set core_reference [list -clock clk -reference_pin [get_pins {first/CLK}]]",
                  "source /opt/signoff/sdc.tcl\nset core_reference [at_mean_arrival clk]")
    code, output = read_alone(sdc)
    assert code == 1
    assert "can't be read alone" in output and "it sources /opt/signoff/sdc.tcl" in output


def test_delivered_sdc_fails_on_a_reference_pin_that_is_not_there(tmp_path):
    sdc = variant(tmp_path, CASES / "handoff.sdc", "{second/CLK}", "{third/CLK}")
    code, output = read_alone(sdc)
    assert code == 1
    assert "handoff.sdc can't be read alone: Error 130: handoff.sdc line 12, pin  not found." in output
