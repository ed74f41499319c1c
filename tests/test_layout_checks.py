import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def floorplan(def_file, settings=CASES / "floorplan.json", pins=CASES / "floorplan_pins.tsv"):
    return run("check_floorplan.py", def_file, settings, "--lef", CASES / "cells.lef", "--pins", pins)


def variant(tmp_path, source, old, new):
    text = source.read_text()
    assert text.count(old) == 1
    path = tmp_path / source.name
    path.write_text(text.replace(old, new))
    return path


# FLOORPLAN AND SCAN
def test_floorplan_passes_a_good_layout():
    code, output = floorplan(CASES / "floorplan.def")
    assert code == 0, output
    assert "16 chains of 2 to 2 flops" in output


def test_floorplan_fails_a_bad_layout():
    code, output = floorplan(CASES / "floorplan_bad.def")
    assert code == 1
    assert "FAIL flop_5 lies within 2.0 um of macro u_app.u_bank_a_0.u_macro" in output
    assert "FAIL macro u_check.u_bank_b_0.u_macro is E" in output
    assert "FAIL pin llr_valid is on the east edge, not the west" in output
    assert "FAIL chain 0 ends on synchroniser first stage flop_0" in output


def test_floorplan_fails_a_chain_without_lockup(tmp_path):
    bad = variant(tmp_path, CASES / "floorplan.def",
                  "- lockup_15 ( lockup_15 Q ) ( flop_31 SI ) ;",
                  "- lockup_15 ( lockup_15 Q ) ;")
    bad = variant(tmp_path, bad, "( lockup_15 D ) ;", "( flop_31 SI ) ;")
    code, output = floorplan(bad)
    assert code == 1
    assert "passes from ('clk', 'rise') to ('axi_clk', 'rise') at flop_31 without a lockup latch" in output


def test_floorplan_fails_a_strap_below_m8(tmp_path):
    bad = variant(tmp_path, CASES / "floorplan.def", "NEW M8 400 + SHAPE STRIPE", "NEW M5 400 + SHAPE STRIPE")
    code, output = floorplan(bad)
    assert code == 1
    assert "FAIL supply VDD has straps on M5" in output


def test_floorplan_fails_a_missed_start_utilization(tmp_path):
    settings = variant(tmp_path, CASES / "floorplan.json", '"start_utilization_pct": 56.0', '"start_utilization_pct": 48.2')
    code, output = floorplan(CASES / "floorplan.def", settings)
    assert code == 1
    assert "FAIL utilization at the floorplan is 48.2%, not 56%" in output


# PIN LIST
# The case's list was written from its DEF, so each variant below is one change against the
# order that the top-level owner holds.
def test_floorplan_fails_two_pins_that_changed_places(tmp_path):
    pins = variant(tmp_path, CASES / "floorplan_pins.tsv", "clk\tnorth\tM5\t50.000", "clk\tnorth\tM5\t51.000")
    pins = variant(tmp_path, pins, "axi_clk\tnorth\tM5\t51.000", "axi_clk\tnorth\tM5\t50.000")
    code, output = floorplan(CASES / "floorplan.def", pins=pins)
    assert code == 1
    assert ("FAIL pin axi_clk is M5 (50.988, 99.916, 51.012, 100.000) on the north edge, "
            "the list has M5 (49.988, 99.916, 50.012, 100.000) on the north edge") in output
    assert ("FAIL pin clk is M5 (49.988, 99.916, 50.012, 100.000) on the north edge, "
            "the list has M5 (50.988, 99.916, 51.012, 100.000) on the north edge") in output
    assert "pin list: 39 listed, 39 placed, 2 moved" in output


def test_floorplan_fails_a_pin_one_unit_off(tmp_path):
    pins = variant(tmp_path, CASES / "floorplan_pins.tsv", "scan_in[1]\tnorth\tM5\t31.000", "scan_in[1]\tnorth\tM5\t31.001")
    code, output = floorplan(CASES / "floorplan.def", pins=pins)
    assert code == 1
    assert output.count("FAIL") == 1
    assert "FAIL pin scan_in[1] is M5 (30.988, 99.916, 31.012, 100.000)" in output


def test_floorplan_fails_a_pin_on_another_layer(tmp_path):
    pins = variant(tmp_path, CASES / "floorplan_pins.tsv", "llr_valid\twest\tM4", "llr_valid\twest\tM6")
    code, output = floorplan(CASES / "floorplan.def", pins=pins)
    assert code == 1
    assert "the list has M6 (0.030, 49.958, 0.054, 50.042) on the west edge" in output


def test_floorplan_fails_a_missing_and_an_extra_pin(tmp_path):
    pins = variant(tmp_path, CASES / "floorplan_pins.tsv", "scan_in[1]\t", "scan_in[99]\t")
    code, output = floorplan(CASES / "floorplan.def", pins=pins)
    assert code == 1
    assert "FAIL pin scan_in[99] is in the pin list but not in the layout" in output
    assert "FAIL pin scan_in[1] is in the layout but not in the pin list" in output


def test_floorplan_cannot_run_without_its_pin_list(tmp_path):
    code, output = floorplan(CASES / "floorplan.def", pins=tmp_path / "missing.tsv")
    assert code != 0
    assert "floorplan check: passed" not in output


# SLVT SHARE
def test_slvt_fails_above_its_share():
    code, output = run("check_slvt.py", CASES / "slvt_over.def")
    assert code == 1
    assert "SLVT: 3 of 10 cells, 30.0%" in output


def test_slvt_passes_under_its_share(tmp_path):
    good = variant(tmp_path, CASES / "slvt_over.def", "- fast_0 BUFx4_ASAP7_75t_SL", "- fast_0 BUFx4_ASAP7_75t_L")
    code, output = run("check_slvt.py", good)
    assert code == 0, output
    assert "SLVT: 2 of 10 cells, 20.0%" in output


# ROTATOR CONGESTION
def test_congestion_fails_a_full_layer():
    code, output = run("check_congestion.py", CASES / "congestion_over.rpt", CASES / "rotator.def")
    assert code == 1
    assert "FAIL M6:  95.0% of 40 tracks used" in output


def test_congestion_passes_a_map_with_room(tmp_path):
    text = (CASES / "congestion_over.rpt").read_text().replace("20/19", "20/17")
    good = tmp_path / "congestion.rpt"
    good.write_text(text)
    code, output = run("check_congestion.py", good, CASES / "rotator.def")
    assert code == 0, output
    assert "M6:  85.0% of 40 tracks used" in output


def test_congestion_fails_an_incomplete_map(tmp_path):
    lines = (CASES / "congestion_over.rpt").read_text().splitlines()
    cut = tmp_path / "congestion.rpt"
    cut.write_text("\n".join(lines[:-1]) + "\n")
    code, output = run("check_congestion.py", cut, CASES / "rotator.def")
    assert code == 1
    assert "layer M7 does not cover the gcell grid" in output


# SLACK AGAINST THE PENDING LIST
def slack(tmp_path, setup, hold, rows):
    figures = tmp_path / "placed.timing.json"
    figures.write_text(f'{{"stage": "placed", "setup_wns_ps": {setup}, "setup_tns_ps": 0.0, "hold_wns_ps": {hold}, "hold_tns_ps": 0.0}}')
    pending = tmp_path / "pending"
    pending.write_text("".join(f"{row}  reason\n" for row in rows))
    return run("check_slack.py", figures, pending)


def test_slack_passes_met_and_listed_misses(tmp_path):
    code, output = slack(tmp_path, 3.5, -12.0, ["placed_hold_slack"])
    assert code == 0, output
    assert "hold_wns_ps: -12.0 ps (pending)" in output


def test_slack_fails_an_unlisted_miss(tmp_path):
    code, output = slack(tmp_path, -4.0, 1.0, [])
    assert code == 1
    assert "FAIL setup_wns_ps is -4.0 ps and placed_setup_slack is not pending" in output


def test_slack_fails_a_stale_row(tmp_path):
    code, output = slack(tmp_path, 2.0, 1.0, ["placed_setup_slack"])
    assert code == 1
    assert "remove the row" in output


# ROUTED DESIGN
def test_routing_passes_a_clean_design(tmp_path):
    clean = tmp_path / "clean.rpt"
    clean.write_text("")
    code, output = run("check_routing.py", CASES / "routed_small.def", clean)
    assert code == 0, output
    assert "0 unrouted signal nets" in output


def test_routing_fails_markers_and_unrouted_nets(tmp_path):
    code, output = run("check_routing.py", CASES / "routed_small.def", CASES / "router_markers.rpt")
    assert code == 1
    assert "1 markers, Short 1" in output
    unrouted = variant(tmp_path, CASES / "routed_small.def", "  + ROUTED M3 ( 500 500 ) ( * 900 ) ;", "  ;")
    clean = tmp_path / "clean.rpt"
    clean.write_text("")
    code, output = run("check_routing.py", unrouted, clean)
    assert code == 1
    assert "1 unrouted signal nets: b" in output


def test_routing_fails_an_unread_report(tmp_path):
    report = tmp_path / "odd.rpt"
    report.write_text("something else\n")
    code, output = run("check_routing.py", CASES / "routed_small.def", report)
    assert code != 0
    assert "unread line" in output
