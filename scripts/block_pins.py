import re
from dataclasses import dataclass, field

EDGES = ("west", "north", "east", "south")


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    shapes: list = field(default_factory=list)     # (layer, x0, y0, x1, y1) in DEF units


@dataclass
class Block:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    pins: dict = field(default_factory=dict)
    straps: dict = field(default_factory=dict)      # net -> [(layer, x0, y0, x1, y1)]
    wire_layers: set = field(default_factory=set)
    wire_vias: set = field(default_factory=set)
    vias: dict = field(default_factory=dict)        # via defined in the DEF -> its layers

    def um(self, value):
        return value / self.units


# ORIENTATIONS
# DEF orientation as a map of a shape's offset from its placement point.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def _placed_box(box, at, orient):
    x0, y0 = TURNS[orient](box[0], box[1])
    x1, y1 = TURNS[orient](box[2], box[3])
    return (min(x0, x1) + at[0], min(y0, y1) + at[1], max(x0, x1) + at[0], max(y0, y1) + at[1])


def _statements(file, end):
    text = []
    for line in file:
        stripped = line.strip()
        if stripped.startswith(end):
            if text:
                raise ValueError(f"statement without a closing semicolon before {end}: {' '.join(text)[:80]}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"DEF ends before {end}")


PORT_SHAPE = re.compile(r"\+ LAYER (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def _read_pin(statement):
    words = statement.split()
    name = words[1]
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    pin = Pin(name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
    # A pin can have several ports, each with its own shapes and placement.
    for port in statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]:
        placed = PLACEMENT.search(port)
        if not placed:
            raise ValueError(f"pin {name} has a port that is not placed")
        at = (int(placed.group(1)), int(placed.group(2)))
        for layer, *numbers in PORT_SHAPE.findall(port):
            box = _placed_box(tuple(int(value) for value in numbers), at, placed.group(3))
            pin.shapes.append((layer,) + box)
        if not PORT_SHAPE.search(port):
            raise ValueError(f"pin {name} has a port without a shape")
    return pin


def _read_stripes(statement, straps):
    name = statement.split()[1]
    for layer, width, x0, y0, x1, y1 in STRIPE.findall(statement):
        half = int(width) // 2
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        straps.setdefault(name, []).append((layer,) + box)


VIA_LAYERS = re.compile(r"\+ LAYERS (\S+) \S+ (\S+)|\+ RECT (\S+)")
ROUTE = re.compile(r"(?:ROUTED|NEW) (\S+) ([^;+]*)")


def read_def(path):
    """Die, pins with their shapes, supply stripes, and the layers and vias of the signal routing."""
    block = Block()
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                block.units = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                block.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "VIAS":
                for statement in _statements(file, "END VIAS"):
                    layers = set()
                    for pair in VIA_LAYERS.findall(statement):
                        layers.update(layer for layer in pair if layer)
                    block.vias[statement.split()[1]] = layers
            elif keyword == "PINS":
                for statement in _statements(file, "END PINS"):
                    pin = _read_pin(statement)
                    block.pins[pin.name] = pin
            elif keyword == "SPECIALNETS":
                for statement in _statements(file, "END SPECIALNETS"):
                    _read_stripes(statement, block.straps)
            elif keyword == "NETS":
                for line in file:
                    if line.startswith("END NETS"):
                        break
                    if "ROUTED" not in line and "NEW" not in line:
                        continue
                    for layer, rest in ROUTE.findall(line):
                        block.wire_layers.add(layer)
                        tail = rest.split()
                        if tail and tail[-1] != ")" and not tail[-1].lstrip("-").isdigit():
                            block.wire_vias.add(tail[-1])
                else:
                    raise ValueError("DEF ends inside NETS")
    return block


def routed_layers(block, technology_vias):
    """Layers of the signal routing, the layers of its vias included."""
    layers = set(block.wire_layers)
    for via in block.wire_vias:
        found = block.vias.get(via, technology_vias.get(via))
        if found is None:
            raise ValueError(f"via {via} of the routing is defined neither in the DEF nor in the technology LEF")
        layers.update(found)
    return layers


def read_technology(path):
    """Routing layers with their direction, and the layers of each fixed via."""
    layers, vias = {}, {}
    name = kind = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and kind is None and len(words) == 2:
                name, kind = words[1], "layer"
                layers[name] = {"type": "", "direction": ""}
            elif words[0] == "VIA" and kind is None and len(words) >= 2:
                name, kind = words[1], "via"
                vias[name] = set()
            elif kind == "layer" and words[0] in ("TYPE", "DIRECTION"):
                layers[name][words[0].lower()] = words[1]
            elif kind == "via" and words[0] == "LAYER":
                vias[name].add(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = kind = None
    routing = {layer: value["direction"] for layer, value in layers.items() if value["type"] == "ROUTING"}
    return routing, vias


def edge_of(box, die):
    """Edge of the outline that a shape touches; None if it touches none."""
    x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return None


def position_along(box, edge, die):
    """Centre of a shape along its edge, from the edge's start: west and east edges count up
    from the south, north and south edges count right from the west."""
    if edge in ("west", "east"):
        return (box[1] + box[3]) / 2 - die[1]
    return (box[0] + box[2]) / 2 - die[0]


def nearest_edge(box, die):
    """Edge of the outline nearest to a shape's centre."""
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    gaps = {"west": x - die[0], "north": die[3] - y, "east": die[2] - x, "south": y - die[1]}
    return min(EDGES, key=lambda edge: gaps[edge])
