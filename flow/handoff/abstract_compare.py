#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLY_USES = {"POWER", "GROUND"}


# GEOMETRY
# Rectangles are (x0, y0, x1, y1) tuples in DEF units.

def union_area(rects):
    """Area of the union of rectangles, by a sweep across x."""
    events = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(events, events[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def polygon_rects(points):
    """Rectangles tiling a rectilinear polygon, one band across y at a time."""
    ys = sorted({y for _, y in points})
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    rects = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def intersect(first, second):
    rect = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return rect if rect[0] < rect[2] and rect[1] < rect[3] else None


def clip(rects, region):
    return [piece for rect in rects for part in region if (piece := intersect(rect, part))]


def bloat(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def spans_at(rects, axis, value):
    """Merged spans of rectangles along one axis, on the line where the other axis equals value."""
    other = 1 - axis
    spans = sorted((rect[axis], rect[axis + 2]) for rect in rects if rect[other] <= value <= rect[other + 2])
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def edge_gaps(rect, outline):
    """Distances from a rectangle inside the outline to the outline on its west, east, south and north."""
    gaps = {}
    for axis, names in ((0, ("west", "east")), (1, ("south", "north"))):
        middle = (rect[1 - axis] + rect[3 - axis]) / 2
        for low, high in spans_at(outline, axis, middle):
            if low <= rect[axis] and rect[axis + 2] <= high:
                gaps[names[0]] = rect[axis] - low
                gaps[names[1]] = high - rect[axis + 2]
    return gaps


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, outline points and pins ({name: (direction, use, [(layer, rect)])}) from the head of a DEF."""
    units = None
    outline = None
    statements = []
    with open(path) as handle:
        in_pins = False
        text = ""
        for line in handle:
            if not in_pins:
                if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                    units = int(match.group(1))
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    outline = list(zip(numbers[::2], numbers[1::2]))
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            text += line
            if line.rstrip().endswith(";"):
                statements.append(text)
                text = ""
    if units is None or outline is None or not statements:
        raise ValueError(f"{path}: no units, outline or pins")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    pins = {}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[1]
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INOUT"
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        ports = [[]]
        places = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT" and ports[-1]:
                ports.append([])
            elif token == "LAYER":
                layer = tokens[index + 1]
                start = tokens.index("(", index)
                numbers = [int(value) for value in tokens[start:start + 8] if value.lstrip("-").isdigit()]
                ports[-1].append((layer, numbers))
                index = start + 7
            elif token in ("FIXED", "PLACED", "COVER"):
                places.append((int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]))
                index += 5
            index += 1
        if len(places) != len([port for port in ports if port]):
            raise ValueError(f"{path}: pin {name} has {len(places)} placements for {len(ports)} ports")
        shapes = []
        for port, (x, y, orientation) in zip(ports, places):
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        pins[name] = (direction, use, shapes)
    return units, outline, pins


# LEF
def read_lef(path, macro, units):
    """Size, pins and obstructions ({layer: [rect]}, polygons as their rectangles) of one macro."""
    def dbu(value):
        return round(float(value) * units)

    size = None
    pins = {}
    obstructions = {}
    polygons = {}
    section = None
    pin = None
    layer = None
    inside = False
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if keyword == "SIZE":
            size = (dbu(words[1]), dbu(words[3]))
        elif keyword == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = ["INOUT", "SIGNAL", []]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin][0] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin][1] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [dbu(value) for value in words[1:] if value != ";"]
            if keyword == "RECT":
                shapes = [tuple(values[:4])]
            else:
                points = list(zip(values[::2], values[1::2]))
                polygons.setdefault(layer, []).append(points)
                shapes = polygon_rects(points)
            if section == "pin":
                pins[pin][2].extend((layer, shape) for shape in shapes)
            else:
                obstructions.setdefault(layer, []).extend(shapes)
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            break
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None:
        raise ValueError(f"{path}: no macro {macro}")
    return size, pins, obstructions, polygons


# COMPARISON
def compare(arguments):
    units, outline_points, def_pins = read_def(arguments.def_file)
    size, lef_pins, obstructions, polygons = read_lef(arguments.lef, arguments.macro, units)
    clearance = round(arguments.clearance * units)
    failures = []

    def judge(name, passed, detail):
        print(f"abstract compare: {name}: {detail}: {'PASS' if passed else 'FAIL'}")
        if not passed:
            failures.append(name)

    def microns2(area):
        return area / units / units

    # Outline
    outline = polygon_rects(outline_points)
    outline_area = union_area(outline)
    xs = [x for x, _ in outline_points]
    ys = [y for _, y in outline_points]
    box = (min(xs), min(ys), max(xs), max(ys))
    judge("size", size == (box[2] - box[0], box[3] - box[1]) and box[:2] == (0, 0),
          f"LEF {size[0] / units} x {size[1] / units}, DEF box {box[2] / units} x {box[3] / units}")
    overlap = obstructions.get("OVERLAP", [])
    same = bool(overlap) and union_area(overlap) == outline_area and union_area(overlap + outline) == outline_area
    judge("outline", same, f"OVERLAP {len(overlap)} shapes of {microns2(union_area(overlap)):.1f} um2, "
          f"DEF outline {len(outline_points)} points of {microns2(outline_area):.1f} um2")
    if polygons.get("OVERLAP"):
        drawn = polygons["OVERLAP"][0]
        turns = [drawn[index:] + drawn[:index] for index in range(len(drawn))]
        turns += [list(reversed(turn)) for turn in turns]
        judge("outline polygon", outline_points in turns,
              f"{' '.join(f'({x / units:g}, {y / units:g})' for x, y in drawn)} in the LEF, "
              f"{'the same' if outline_points in turns else 'other'} points in the DEF")

    # Pins
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    judge("pin names", not missing and not extra,
          f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF, missing {missing[:5]}, extra {extra[:5]}")
    kinds = [name for name in def_pins if name in lef_pins and tuple(lef_pins[name][:2]) != def_pins[name][:2]]
    judge("pin directions and uses", not kinds, f"{len(kinds)} differ {kinds[:5]}")
    moved = [name for name in def_pins if name in lef_pins and sorted(lef_pins[name][2]) != sorted(def_pins[name][2])]
    judge("pin shapes", not moved, f"{sum(len(pin[2]) for pin in def_pins.values())} shapes, "
          f"{len(moved)} pins differ {moved[:5]}")
    for name in moved[:3]:
        print(f"  {name}: LEF {sorted(lef_pins[name][2])[:3]} DEF {sorted(def_pins[name][2])[:3]}")

    # Pins on the edge
    edges = {}
    off_edge = []
    outside = []
    pockets = {}
    for name, (_, use, shapes) in def_pins.items():
        for layer, rect in shapes:
            if union_area(outline + [rect]) != outline_area:
                outside.append(name)
                continue
            if use in SUPPLY_USES:
                continue
            gaps = edge_gaps(rect, outline)
            side = min(gaps, key=gaps.get) if gaps else None
            if side is None or gaps[side] > clearance:
                off_edge.append(name)
                continue
            edges[side] = edges.get(side, 0) + 1
            pockets.setdefault(layer, []).append(bloat(rect, clearance))
    judge("pins inside the outline", not outside, f"{len(outside)} outside {outside[:5]}")
    judge("signal pins on the edge", not off_edge,
          f"by side {dict(sorted(edges.items()))}, {len(off_edge)} off the edge {off_edge[:5]}")

    # Obstructions
    for layer in ROUTING_LAYERS:
        rects = obstructions.get(layer, [])
        covered = union_area(rects)
        beyond = covered - union_area(clip(rects, outline))
        holes = clip(pockets.get(layer, []), outline)
        closed = union_area(clip(rects, outline) + holes) == outline_area
        blocked = [name for name, (_, use, shapes) in def_pins.items() if use not in SUPPLY_USES
                   for pin_layer, rect in shapes if pin_layer == layer
                   if any(intersect(bloat(rect, clearance - 1), obstruction) for obstruction in rects)]
        judge(f"obstruction {layer}", rects and not beyond and closed and not blocked,
              f"{len(rects)} rects closing {microns2(covered):.1f} of the L's {microns2(outline_area):.1f} um2, "
              f"{microns2(beyond):.1f} um2 in the notch or outside, "
              f"{'closed but the pin pockets' if closed else 'open beyond the pin pockets'}, "
              f"{len(blocked)} signal pins nearer than {arguments.clearance} um")
    print(f"abstract compare: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Compares a block's abstract LEF with its routed DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--clearance", type=float, default=0.072, help="open metal around a signal pin, um")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (OSError, ValueError) as error:
        print(f"abstract compare: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
