#!/usr/bin/env python3
import argparse
import bisect
import csv
import gzip
import re
import sys
from dataclasses import dataclass, field

# LIBERTY
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


@dataclass
class Group:
    kind: str
    names: list
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


def _parse_group(tokens, at, kind):
    """Reads '(names) { body }' from at; returns the group and the index after the brace."""
    names, at = _arguments(tokens, at)
    if tokens[at] != "{":
        raise ValueError(f"group {kind} without a body near token {at}")
    group = Group(kind, names)
    at += 1
    while tokens[at] != "}":
        word = tokens[at]
        if tokens[at + 1] == ":":
            group.attributes[word] = _unquote(tokens[at + 2])
            at += 3
            if tokens[at] == ";":
                at += 1
        elif tokens[at + 1] == "(":
            arguments, after = _arguments(tokens, at + 1)
            if tokens[after] == "{":
                child, at = _parse_group(tokens, at + 1, word)
                group.groups.append(child)
            else:
                group.complex[word] = arguments
                at = after + 1 if tokens[after] == ";" else after
        else:
            raise ValueError(f"unexpected '{word}' in group {kind}")
    return group, at + 1


def _arguments(tokens, at):
    if tokens[at] != "(":
        raise ValueError(f"expected '(' near token {at}")
    values = []
    at += 1
    while tokens[at] != ")":
        if tokens[at] != ",":
            values.append(_unquote(tokens[at]))
        at += 1
    return values, at + 1


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        tokens = _tokens(file.read())
    if not tokens or tokens[0] != "library":
        raise ValueError(f"{path} is not a Liberty library")
    library, _ = _parse_group(tokens, 1, "library")
    return library


# TABLES
def _numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


@dataclass
class Table:
    variables: list
    indices: list
    values: list                                    # rows along index_1, columns along index_2

    def at(self, point):
        """Value at {variable: value}, linear between breakpoints and beyond the last ones."""
        if not self.variables:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ValueError(f"no condition given for table variable {variable}")
            coordinates.append(point[variable])
        if len(self.variables) == 1:
            return _linear(self.indices[0], self.values[0], coordinates[0])
        column = [_linear(self.indices[1], row, coordinates[1]) for row in self.values]
        return _linear(self.indices[0], column, coordinates[0])


def _linear(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def read_table(group, templates):
    name = group.names[0] if group.names else "scalar"
    variables, indices = [], []
    if name != "scalar":
        if name not in templates:
            raise ValueError(f"table template {name} is not defined")
        template = templates[name]
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = group.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
            if index is None:
                raise ValueError(f"table {name} has no index_{number}")
            variables.append(variable)
            indices.append(_numbers(index[0]))
    if len(variables) > 2:
        raise ValueError(f"table {name} has {len(variables)} variables; the check reads two")
    rows = [_numbers(text) for text in group.complex["values"]]
    if len(variables) == 2 and (len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows)):
        raise ValueError(f"table {name} does not match its index sizes")
    if len(variables) == 1:
        rows = [sum(rows, [])]
        if len(rows[0]) != len(indices[0]):
            raise ValueError(f"table {name} does not match its index size")
    return Table(variables, indices, rows)


# MODEL ARCS
CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGE_ARCS = {"rising_edge": "rise", "falling_edge": "fall"}
NOT_COMPARED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


@dataclass
class Arc:
    port: str
    kind: str
    clock: str
    clock_edge: str
    edge: str
    side: str
    table: Table
    pin_capacitance: float = 0.0

    @property
    def key(self):
        return (self.port, self.kind, self.clock, self.clock_edge, self.edge, self.side)


def model_arcs(library, cell_name):
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.names and cell.names[0] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"the model has {len(cells)} cells named {cell_name}")
    arcs = []
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in NOT_COMPARED:
                continue
            clock = timing.attributes.get("related_pin")
            if kind in CHECKS:
                check, clock_edge = CHECKS[kind]
                side = "max" if check == "setup" else "min"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        arcs.append(Arc(pin.names[0], check, clock, clock_edge, edge, side, read_table(table, templates)))
            elif kind in EDGE_ARCS:
                # Early times stand in the groups with an sdf_cond, late times in the others.
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"cell_{edge}"):
                        capacitance = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0)))
                        arcs.append(Arc(pin.names[0], "clock_to_output", clock, EDGE_ARCS[kind], edge, side,
                                        read_table(table, templates), capacitance))
            else:
                raise ValueError(f"pin {pin.names[0]} has a {kind} arc, which the check does not compare")
    return arcs


# FLAT FIGURES
COLUMNS = ["port", "arc", "clock", "clock_edge", "edge", "side", "ps", "clock_slew_ps", "port_slew_ps", "load_ff"]


def read_flat(path):
    figures, derates = {}, {}
    with open(path) as file:
        header = file.readline().lstrip("# ").split()
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(file, 2):
            if line.startswith("# derate"):
                _, _, side, value = line.split()
                derates[side] = float(value)
                continue
            if line.startswith("#"):
                raise ValueError(f"{path}:{number}: {line.strip()}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for name in COLUMNS[6:]:
                row[name] = float(row[name])
            key = tuple(row[name] for name in COLUMNS[:6])
            if key in figures:
                raise ValueError(f"{path}:{number}: arc {' '.join(key)} given twice")
            figures[key] = row
    if set(derates) != {"min", "max"}:
        raise ValueError(f"{path}: the cell delay derates for min and max are not given")
    return figures, derates


# COMPARISON
def model_figure(arc, flat, derates):
    """The model's figure as the top's timer takes it at the flat run's slews and load. Clock to
    output is a delay arc of the model cell, which the top derates as it does every cell delay."""
    if arc.kind == "clock_to_output":
        point = {"input_net_transition": flat["clock_slew_ps"],
                 "total_output_net_capacitance": arc.pin_capacitance + flat["load_ff"]}
        return arc.table.at(point) * derates[arc.side]
    point = {"related_pin_transition": flat["clock_slew_ps"], "constrained_pin_transition": flat["port_slew_ps"]}
    return arc.table.at(point)


def pessimistic(arc, difference):
    """True where the model asks more of the top than the layout does: a larger setup or hold
    requirement, a later latest output or an earlier earliest one."""
    if arc.kind == "clock_to_output" and arc.side == "min":
        return difference < 0
    return difference > 0


def compare(arcs, figures, derates, tolerance, pessimism=None):
    """Rows of (difference, text) for every arc, and the faults."""
    if pessimism is None:
        pessimism = tolerance
    rows, faults = [], []
    seen = set()
    for arc in arcs:
        name = " ".join(arc.key)
        if arc.key in seen:
            faults.append(f"FAIL {name}: the model gives this arc twice")
            continue
        seen.add(arc.key)
        if arc.key not in figures:
            faults.append(f"FAIL {name}: in the model, not in the flat timing")
            continue
        flat = figures[arc.key]
        model = model_figure(arc, flat, derates)
        difference = model - flat["ps"]
        text = f"{name}: model {model:.2f} ps, flat {flat['ps']:.2f} ps, difference {difference:+.2f} ps"
        rows.append((abs(difference), text))
        if abs(difference) > (pessimism if pessimistic(arc, difference) else tolerance):
            faults.append(f"FAIL {text}")
    for key in sorted(set(figures) - seen):
        faults.append(f"FAIL {' '.join(key)}: in the flat timing, not in the model")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Compare a block's Liberty timing model with its flat port timing.")
    parser.add_argument("model", help="Liberty timing model of the block")
    parser.add_argument("flat", help="table of flat port figures at the same corner")
    parser.add_argument("--cell", required=True, help="cell name of the block in the model")
    parser.add_argument("--tolerance", type=float, required=True, help="largest optimistic difference allowed, ps")
    parser.add_argument("--pessimism", type=float, help="largest pessimistic difference allowed, ps; default the tolerance")
    parser.add_argument("--corner", default="", help="name of the corner for the closing line")
    parser.add_argument("--all", action="store_true", help="print every arc, not only the faults")
    args = parser.parse_args()

    try:
        arcs = model_arcs(read_liberty(args.model), args.cell)
        figures, derates = read_flat(args.flat)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL timing model check can't run: {error}")
        return 1
    if not arcs or not figures:
        print(f"FAIL timing model check: {len(arcs)} model arcs, {len(figures)} flat figures")
        return 1

    rows, faults = compare(arcs, figures, derates, args.tolerance, args.pessimism)
    if args.all:
        for _, text in sorted(rows):
            print(text)
    for line in faults:
        print(line)
    corner = f" at {args.corner}" if args.corner else ""
    worst = max(rows) if rows else (0.0, "no arc compared")
    print(f"worst{corner}: {worst[1]}")
    pessimism = args.tolerance if args.pessimism is None else args.pessimism
    print(f"timing model{corner}: {len(rows)} arcs compared, {len(faults)} faults, "
          f"tolerance {args.tolerance:.2f} ps optimistic, {pessimism:.2f} ps pessimistic")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
