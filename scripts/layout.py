import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    layer: str
    x: int
    y: int


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    rows: list = field(default_factory=list)
    special_layers: dict = field(default_factory=dict)

    def um(self, value):
        return value / self.units


def _statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("DEF statement without a closing semicolon: " + " ".join(text)[:80])


def _section(lines, start):
    """Lines between 'NAME count ;' and 'END NAME'."""
    name = lines[start].split()[0]
    end = start + 1
    while not lines[end].startswith("END " + name):
        end += 1
    return lines[start + 1:end], end


PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    design = Design()
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file]
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        if not words:
            index += 1
            continue
        keyword = words[0]
        if keyword == "UNITS":
            design.units = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            design.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            body, index = _section(lines, index)
            for statement in _statements(body):
                _read_statement(design, keyword, statement)
        index += 1
    return design


def _read_statement(design, section, statement):
    words = statement.split()
    if words[0] != "-":
        raise ValueError(f"unexpected {section} statement: {statement[:80]}")
    name = words[1]
    if section == "COMPONENTS":
        placed = PLACEMENT.search(statement)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        design.components[name] = Component(name, words[2], status, x, y, orient)
    elif section == "PINS":
        placed = PLACEMENT.search(statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if not placed or not layer:
            raise ValueError(f"pin {name} is not placed")
        design.pins[name] = Pin(name, direction.group(1) if direction else "",
                                layer.group(1), int(placed.group(2)), int(placed.group(3)))
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design.nets[name] = connections
    else:
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)", statement):
            if int(width) > 0:
                design.special_layers.setdefault(name, set()).add((layer, shape))


def read_lef_sizes(paths):
    """MACRO name -> (width, height, class) in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [0.0, 0.0, ""]
                elif name and words[0] == "SIZE":
                    sizes[name][0] = float(words[1])
                    sizes[name][1] = float(words[3])
                elif name and words[0] == "CLASS":
                    sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {key: tuple(value) for key, value in sizes.items()}


def footprint(component, size, units):
    """Box of a placed component in DEF units, turned as its orientation says."""
    width, height = size[0] * units, size[1] * units
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + round(width), component.y + round(height))
