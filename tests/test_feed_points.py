import sys
from pathlib import Path

import numpy
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import feed_plan  # noqa: E402
import feed_points  # noqa: E402

WIDTH = 339.984
HEIGHT = 315.63


def on_strap(net, x):
    """A feed point's x lies on the centre line of one of its net's M9 straps."""
    position = (x - feed_points.STRAP_OFFSET[net]) / feed_points.STRAP_PITCH
    return abs(position - round(position)) < 1e-6


def under_a_pad(net, x, y, offset):
    half = feed_points.PAD_SIZE / 2
    for bump_net, bx, by in feed_points.bump_centres(WIDTH, HEIGHT, offset):
        if bump_net == net and abs(x - bx) <= half and abs(y - by) <= half:
            return True
    return False


# FEED POINTS
def test_first_plan_has_whole_pads_only():
    offset = feed_points.centred_offset(WIDTH, HEIGHT)
    assert offset == pytest.approx((44.992, 32.815))
    points = feed_points.feed_points(WIDTH, HEIGHT, offset, inside=True)
    assert {net: len(net_points) for net, net_points in points.items()} == {"VDD": 225, "VSS": 225}
    for net, net_points in points.items():
        for x, y in net_points:
            assert on_strap(net, x) and under_a_pad(net, x, y, offset)


def test_offset_feeds_only_inside_the_die_on_own_straps():
    offset = (20.0, 7.8)
    points = feed_points.feed_points(WIDTH, HEIGHT, offset)
    margin = feed_points.SQUARE / 2
    for net, net_points in points.items():
        assert net_points
        for x, y in net_points:
            assert on_strap(net, x), (net, x)
            assert under_a_pad(net, x, y, offset), (net, x, y)
            assert 0 < x < WIDTH and margin <= y <= HEIGHT - margin
    # The VDD bump at the lattice point itself feeds its straps at 14.85, 20.25 and 25.65 um.
    assert {x for x, y in points["VDD"] if y < 16} >= {14.85, 20.25, 25.65}
    # Its pad hangs 0.2 um over the south edge, so its lowest point is left out.
    assert min(y for x, y in points["VDD"]) == pytest.approx(3.8)


def test_checkerboard_alternates_rails():
    bumps = {(round(x, 3), round(y, 3)): net for net, x, y in feed_points.bump_centres(WIDTH, HEIGHT, (20.0, 7.8))}
    assert bumps[(20.0, 7.8)] == "VDD"
    assert bumps[(70.0, 7.8)] == "VSS"
    assert bumps[(20.0, 57.8)] == "VSS"
    assert bumps[(70.0, 57.8)] == "VDD"


# PLANNING SHEET
def bare_sheet(columns, rows):
    placed = {"cell": ("X", 0.2, 0.2, 0.4, 0.4)}
    return feed_plan.Sheet((float(columns), float(rows)), placed, {"cell": 0.0})


def test_sheet_solves_a_column_fed_at_its_foot():
    # Every node draws I, the first row is held: link k carries I (N - k + 1) for N free rows.
    sheet = bare_sheet(3, 11)
    current = 1e-4
    sheet.load[:] = current
    fixed = numpy.zeros_like(sheet.load, dtype=bool)
    fixed[0, :] = True
    drop = sheet.solve(fixed)
    free_rows = sheet.rows - 1
    expected = numpy.cumsum([current * (free_rows - k + 1) * feed_plan.M9_OHMS for k in range(1, free_rows + 1)])
    assert drop[1:, 1] == pytest.approx(expected, rel=1e-6)
    assert numpy.all(drop[0] == 0)


def test_sheet_drop_scales_with_the_load():
    sheet = bare_sheet(20, 20)
    sheet.load[5:15, 5:15] = 1e-5
    fixed = numpy.zeros_like(sheet.load, dtype=bool)
    fixed[0, 0] = fixed[19, 19] = True
    once = sheet.solve(fixed)
    sheet.load *= 2
    twice = sheet.solve(fixed)
    assert twice.max() == pytest.approx(2 * once.max(), rel=1e-6)
    assert once.max() > 0


def test_power_report_with_an_unreadable_line_fails(tmp_path):
    report = tmp_path / "instances.tsv"
    report.write_text("instance\tmaster\ta\tb\tc\ttotal\nu1\tINVx1\t0\t0\t0\tlots\n")
    limits = tmp_path / "limits.toml"
    limits.write_text("[power]\n")
    with pytest.raises(SystemExit, match="unreadable line"):
        feed_plan.read_power(report, limits)
