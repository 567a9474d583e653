import gzip
import os
import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layer: str
    x: float
    y: float
    orient: str
    rect: tuple = (0.0, 0.0, 0.0, 0.0)


@dataclass
class Design:
    units: float
    die: list
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    rows: list = field(default_factory=list)
    blockages: list = field(default_factory=list)
    special_points: list = field(default_factory=list)


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def _sections(text):
    return re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.S | re.M)


def read_def(path):
    with _open(path) as stream:
        text = stream.read()
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units_match:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    units = float(units_match.group(1))
    die_match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die_match:
        raise ValueError(f"{path}: no DIEAREA")
    points = [(int(a) / units, int(b) / units) for a, b in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_match.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design = Design(units=units, die=points)

    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design.rows.append((x / units, y / units, count_x * step_x / units, count_y))

    for match in _sections(text):
        kind, body = match.group(1), match.group(2)
        if kind == "COMPONENTS":
            for statement in _join_statements(body):
                parts = statement.split()
                name, master = parts[1], parts[2]
                placed = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                if placed:
                    design.components[name] = Component(name, master, placed.group(1), int(placed.group(2)) / units,
                                                        int(placed.group(3)) / units, placed.group(4))
                else:
                    design.components[name] = Component(name, master, "UNPLACED", 0.0, 0.0, "N")
        elif kind == "PINS":
            for statement in _join_statements(body):
                parts = statement.split()
                name = parts[1]
                net = _field(statement, r"\+\s*NET\s+(\S+)", name)
                direction = _field(statement, r"\+\s*DIRECTION\s+(\S+)", "")
                use = _field(statement, r"\+\s*USE\s+(\S+)", "SIGNAL")
                layer_match = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                layer = layer_match.group(1) if layer_match else ""
                rect = tuple(int(v) / units for v in layer_match.groups()[1:]) if layer_match else (0.0, 0.0, 0.0, 0.0)
                x = int(placed.group(1)) / units if placed else 0.0
                y = int(placed.group(2)) / units if placed else 0.0
                orient = placed.group(3) if placed else "N"
                key = name if name not in design.pins else f"{name}#{len(design.pins)}"
                design.pins[key] = Pin(name, net, direction, use, layer, x, y, orient, rect)
        elif kind == "NETS":
            for statement in _join_statements(body):
                head = statement.split("+")[0]
                parts = head.split()
                name = parts[1]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                design.nets[name] = connections
        elif kind == "SPECIALNETS":
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", body):
                design.special_points.append((int(x) / units, int(y) / units))
        elif kind == "BLOCKAGES":
            for statement in _join_statements(body):
                layer = _field(statement, r"-\s*LAYER\s+(\S+)", "")
                placement = "PLACEMENT" in statement.split("RECT")[0]
                for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    box = tuple(int(v) / units for v in rect)
                    design.blockages.append(("PLACEMENT" if placement else layer, box))
    return design


def _join_statements(body):
    statements = []
    current = []
    for line in body.splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- ") and current:
            statements.append(" ".join(current))
            current = []
        current.append(stripped)
    if current:
        statements.append(" ".join(current))
    return [s for s in statements if s.startswith("-")]


def _field(statement, pattern, default):
    match = re.search(pattern, statement)
    return match.group(1) if match else default


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with _open(path) as stream:
            master = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]
    paths = [os.path.join(platform, name) for name in names]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise FileNotFoundError(f"kit LEF missing: {missing[0]}")
    return paths


def footprint(component, sizes):
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
