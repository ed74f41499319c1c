#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*+&|^])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}                 # name -> attributes
        self.order = []
        self.state = None              # ("ff" or "latch", variables, attributes)
        self.statetable = False
        self.gating = None


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, argument = match.groups()
                argument = argument.strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(argument)
                    cells[cell.name] = cell
                    depth = len(stack)
                elif cell is not None and len(stack) == depth + 1:
                    if kind == "pin":
                        cell.pins[argument] = {}
                        cell.order.append(argument)
                    elif kind in ("ff", "latch"):
                        cell.state = (kind, [item.strip() for item in argument.split(",")], {})
                    elif kind == "statetable":
                        cell.statetable = True
            elif cell is not None:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip('"')
                    if len(stack) == depth and key == "clock_gating_integrated_cell":
                        cell.gating = value
                    elif len(stack) == depth + 1 and stack[-1] == "pin":
                        cell.pins[cell.order[-1]][key] = value
                    elif len(stack) == depth + 1 and stack[-1] in ("ff", "latch"):
                        cell.state[2][key] = value
            for _ in range(line.count("}")):
                if stack.pop() == "cell":
                    cell = None


# EXPRESSIONS
# Liberty's product is '*' or '&' or a space, its sum '+' or '|', and "'" complements what
# stands before it.
def translate(text, names):
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read the expression {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ValueError(f"{token} is not a pin or state of the cell in {text!r}")
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def xor_of():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return " ^ ".join(terms)

    def product():
        terms = [xor_of()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(xor_of())
        return " & ".join(terms)

    def sum_of():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return " | ".join(terms)

    result = sum_of()
    if position != len(tokens):
        raise ValueError(f"cannot read the expression {text!r}")
    return result


def edge_of(expression, inputs):
    expression = expression.replace(" ", "")
    if expression in inputs:
        return f"posedge {expression}"
    if expression.startswith("!") and expression[1:] in inputs:
        return f"negedge {expression[1:]}"
    raise ValueError(f"clock {expression!r} is not a single pin")


# MODELS
def model(cell):
    inputs = [pin for pin in cell.order if cell.pins[pin].get("direction") == "input"]
    outputs = [pin for pin in cell.order if cell.pins[pin].get("direction") == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    names = set(inputs)

    # The kit describes its clock gates by a state table, which is not read here. Only the
    # latch-before-AND gate is accepted, and its model is written out from the pin roles.
    if cell.statetable:
        roles = {}
        for pin in cell.order:
            for role in ("clock", "enable", "test", "out"):
                if cell.pins[pin].get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if cell.gating != "latch_posedge_precontrol" or len(roles) != 4:
            raise ValueError(f"{cell.name}: state table of an unknown kind")
        lines += [
            "  reg open_gate;",
            f"  always_latch if (!{roles['clock']}) open_gate <= {roles['enable']} | {roles['test']};",
            f"  assign {roles['out']} = {roles['clock']} & open_gate;",
            "endmodule",
        ]
        return lines

    if cell.state:
        kind, variables, attributes = cell.state
        state, complement = variables[0], variables[1] if len(variables) > 1 else None
        lines.append(f"  reg {state};")
        names.add(state)
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
            names.add(complement)
        if kind == "ff":
            next_state = translate(attributes["next_state"], set(inputs))
            edges = [edge_of(attributes["clocked_on"], set(inputs))]
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear or preset:
                for name, text in (("clear", clear), ("preset", preset)):
                    if text:
                        lines.append(f"  wire {name} = {translate(text, set(inputs))};")
                        edges.append(f"posedge {name}")
                lines.append(f"  always @({' or '.join(edges)})")
                branches = []
                if clear:
                    branches.append(f"if (clear) {state} <= 1'b0;")
                if preset:
                    branches.append(f"if (preset) {state} <= 1'b1;")
                branches.append(f"{state} <= {next_state};")
                lines.append("    " + "\n    else ".join(branches))
            else:
                lines.append(f"  always @({edges[0]}) {state} <= {next_state};")
        else:
            enable = translate(attributes["enable"], set(inputs))
            data = translate(attributes["data_in"], set(inputs))
            lines.append(f"  always_latch if ({enable}) {state} <= {data};")

    for pin in outputs:
        function = cell.pins[pin].get("function")
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {translate(function, names)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a simulation model of every cell of Liberty files.")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    if not cells:
        print("FAIL no cells in the Liberty files")
        return 1

    text = ["// Generated by scripts/liberty_cells.py from the kit's Liberty files."]
    for name in sorted(cells):
        try:
            text += model(cells[name])
        except (KeyError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"cell models: {len(cells)} cells from {len(args.liberty)} Liberty files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
